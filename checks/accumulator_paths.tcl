foreach lef [list $::env(TECH_LEF) {*}$::env(SC_LEF) {*}$::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [list {*}$::env(SLOW_LIB_FILES) {*}$::env(MACRO_LIBS)] {
    read_liberty $lib
}

set layout $::env(LAYOUT)
if {![file exists $layout]} {
    puts "ACCUMULATOR FAIL: $layout is missing"
    exit 1
}
if {[file extension $layout] eq ".def"} {
    read_def $layout
} else {
    read_db $layout
}

# with parasitics the tree is built, so the constraints propagate the clocks; before it they stay ideal
set parasitics [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set ::clock_tree_built [expr {$parasitics ne ""}]
read_sdc $::env(SDC_FILE)
if {$parasitics ne ""} {
    if {![file exists $parasitics]} {
        puts "ACCUMULATOR FAIL: $parasitics is missing"
        exit 1
    }
    read_spef $parasitics
    set wires "extracted from [file tail $parasitics]"
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    set wires "estimated from placement"
}

set period [get_property [get_clocks clk] period]
set lanes $::env(LANES)
set bits $::env(ACCUMULATOR_BITS)
set report $::env(REPORT)
set details [file rootname $report]_paths.txt
file delete $details

# one path to each bit of the register from any bit of the same register
set misses {}
set rows {}
for {set lane 0} {$lane < $lanes} {incr lane} {
    foreach register {acc_re_q acc_im_q} {
        set name "u_core.u_lanes.g_lane\\\[$lane\\\].u_lane.u_accumulator.$register"
        set flops [get_cells -quiet "$name\\\[*"]
        if {[llength $flops] != $bits} {
            lappend misses "lane $lane $register has [llength $flops] flops, not $bits"
            lappend rows [list $lane $register [llength $flops] 0 - - -]
            continue
        }
        set inputs [lmap flop $flops { $flop find_pin D }]
        set ends [find_timing_paths -from $flops -to $inputs -path_delay max -group_path_count [expr {2 * $bits}] \
            -endpoint_path_count 1 -unique_paths_to_endpoint]
        set endpoints {}
        set worst ""
        foreach end $ends {
            set pin [get_full_name [$end endpoint]]
            dict set endpoints $pin 1
            set slack [sta::time_sta_ui [$end slack]]
            if {[$end is_path_delay] || [$end check_role] ne "setup" || [get_name [$end target_clk]] ne "clk"
                || abs([sta::time_sta_ui [$end target_clk_time]] - $period) > 0.01} {
                lappend misses "lane $lane $register: the path to $pin is not a single-cycle setup check on clk"
            }
            if {$worst eq "" || $slack < [lindex $worst 0]} {
                set worst [list $slack [get_full_name [$end startpoint]] $pin $end]
            }
        }
        if {[dict size $endpoints] != $bits} {
            lappend misses "lane $lane $register: [expr {$bits - [dict size $endpoints]}] of $bits bits have no feedback path"
        }
        if {$worst eq ""} {
            lappend rows [list $lane $register $bits [dict size $endpoints] - - -]
            continue
        }
        lassign $worst slack from to end
        if {$slack < 0} {
            lappend misses [format "lane %d %s: slack %.1f ps" $lane $register $slack]
        }
        regsub {.*\.(acc_.._q\[[0-9]+\]).*} $from {\1} from
        regsub {.*\.(acc_.._q\[[0-9]+\]).*} $to {\1} to
        lappend rows [list $lane $register $bits [dict size $endpoints] [format %.1f $slack] $from $to]
        report_checks -from [[$end startpoint] instance] -to [$end endpoint] -path_delay max \
            -format full_clock_expanded -fields {slew cap fanout} >> $details
    }
}

set file [open $report w]
puts $file "accumulator feedback, clk [format %.0f $period] ps, SS corner with the derates of [file tail $::env(SDC_FILE)]"
puts $file "layout [file tail $layout], clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}], wires $wires"
puts $file ""
puts $file [format "%-4s %-8s %5s %7s %9s  %-14s %-14s" lane register bits reached "slack ps" from to]
foreach row $rows {
    puts $file [format "%-4s %-8s %5s %7s %9s  %-14s %-14s" {*}$row]
}
close $file

set file [open $report]
puts [read $file]
close $file
if {[llength $misses]} {
    foreach miss $misses { puts "  $miss" }
    puts "ACCUMULATOR FAIL: [llength $misses] misses"
    exit 1
}
puts "ACCUMULATOR PASS: every feedback path closes in one cycle"
