set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl

foreach scene {func_slow func_fast} {
    read_spef -corner $scene $::env(SPEF)
}

# The constraints are read again, now on the routed parasitics, so that the register that the port budgets count
# from is the one nearest the mean arrival on these wires, as in sign-off. Chosen before the parasitics, it was an
# SRAM clock pin whose early arrival lay 4 ps after the mean early arrival of the registers at SS.
read_sdc -mode func $::env(SDC_FILE)

# worst slack of each port group against its budget, setup at SS and hold at FF
set groups {
    "west, snapshot stream"   s_axis_*   {s_axis_*}
    "east, result stream"     m_axis_*   {m_axis_*}
    "south, register port"    reg_*      {reg_req reg_we reg_addr* reg_wdata* reg_ack reg_err reg_rdata*}
    "south, interrupt"        irq        {irq}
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
puts $out [format "%-24s %-10s %10s %10s %10s %10s" group ports "in setup" "in hold" "out setup" "out hold"]
set missing 0
foreach {name label patterns} $groups {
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
    set row [list $name $label]
    foreach {ports_of direction} [list $inputs from $outputs to] {
        if {[llength $ports_of] == 0} {
            lappend row - -
            continue
        }
        lappend row [worst $ports_of $direction max func_slow] [worst $ports_of $direction min func_fast]
    }
    puts $out [format "%-24s %-10s %10s %10s %10s %10s" {*}$row]
}

# the register each clock's budgets count from, with its early and late arrival, for the check of the timing models
puts $out ""
puts $out [format "%-24s %-10s %10s %10s %10s %10s  %s" reference clock "SS early" "SS late" "FF early" "FF late" pin]
foreach clock {clk reg_clk} {
    set pin [lindex [at_mean_arrival $clock] end]
    set row {}
    foreach scene {func_slow func_fast} {
        with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
        regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late
        lappend row [format %.2f $early] [format %.2f $late]
    }
    puts $out [format "%-24s %-10s %10s %10s %10s %10s  %s" reference $clock {*}$row [get_full_name $pin]]
}
close $out
if {$missing} {
    exit 1
}
