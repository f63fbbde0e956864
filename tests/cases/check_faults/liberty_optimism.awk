# a deliberate fault for the port check of the timing models: every setup check of m_axis_tready made 5 ps shorter,
# so that the model reads 5 ps more optimistic than the routed design
function shorter(line,    out, number) {
    out = ""
    while (match(line, /-?[0-9]+(\.[0-9]+)?/)) {
        number = substr(line, RSTART, RLENGTH)
        out = out substr(line, 1, RSTART - 1) sprintf("%.2f", number - 5)
        line = substr(line, RSTART + RLENGTH)
    }
    return out line
}

/^    pin\(/ { port = ($0 ~ /pin\("m_axis_tready"\)/) }
/^      timing\(\)/ { setup = 0 }
port && /timing_type : setup_rising;/ { setup = 1 }
port && setup && /^ *(values\()?"/ { $0 = shorter($0) }
{ print }
