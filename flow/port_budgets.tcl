set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl

foreach scene {func_slow func_fast} {
    read_spef -corner $scene $::env(SPEF)
}

# worst slack of each port group against its budget, setup at SS and hold at FF
set groups {
    "west, snapshot stream"   {s_axis_*}
    "east, result stream"     {m_axis_*}
    "south, register port"    {reg_req reg_we reg_addr* reg_wdata* reg_ack reg_err reg_rdata*}
    "south, interrupt"        {irq}
}

proc worst {ports direction delay scene} {
    set paths [find_timing_paths -$direction $ports -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        return "-"
    }
    return [format "%.1f" [expr {[get_property [lindex $paths 0] slack] * 1.0}]]
}

set out [open $::env(PORT_REPORT) w]
puts $out "port budgets, worst slack in ps, func mode with its derates and uncertainty, clocks propagated"
puts $out "layout $::env(INPUT_DB), wires from $::env(SPEF)"
puts $out ""
puts $out [format "%-24s %10s %10s %10s %10s" group "in setup" "in hold" "out setup" "out hold"]
set missing 0
foreach {name patterns} $groups {
    set ports {}
    foreach pattern $patterns {
        set found [get_ports -quiet $pattern]
        if {[llength $found] == 0} {
            puts "PORT REPORT FAIL: no port matches $pattern"
            incr missing
        }
        lappend ports {*}$found
    }
    set inputs [lsearch -all -inline -not [lmap port $ports {expr {[get_property $port direction] eq "input" ? $port : ""}}] ""]
    set outputs [lsearch -all -inline -not [lmap port $ports {expr {[get_property $port direction] eq "output" ? $port : ""}}] ""]
    set row [list $name]
    foreach {ports_of direction} [list $inputs from $outputs to] {
        if {[llength $ports_of] == 0} {
            lappend row - -
            continue
        }
        lappend row [worst $ports_of $direction max func_slow] [worst $ports_of $direction min func_fast]
    }
    puts $out [format "%-24s %10s %10s %10s %10s" {*}$row]
}
close $out
if {$missing} {
    exit 1
}
