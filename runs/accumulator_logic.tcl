# accumulator add loop of a synthesized netlist, before placement: the worst feedback path of each lane register
# with ideal clocks and no wires, its logic delay and its cells; make accumulator-logic runs it on build/flow/1_synth.v
foreach lib [list {*}$::env(SLOW_LIB_FILES) {*}$::env(MACRO_LIBS)] {
    read_liberty $lib
}
if {![file exists $::env(NETLIST)]} {
    puts "ACCUMULATOR LOGIC FAIL: $::env(NETLIST) is missing"
    exit 1
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
set ::clock_tree_built 0
read_sdc $::env(SDC_FILE)

set rows 0
for {set lane 0} {$lane < $::env(LANES)} {incr lane} {
    foreach register {acc_re_q acc_im_q} {
        set flops [get_cells -quiet "u_core.u_lanes.g_lane\\\[$lane\\\].u_lane.u_accumulator.$register\\\[*"]
        if {[llength $flops] != 48} {
            puts "ACCUMULATOR LOGIC FAIL: lane $lane $register has [llength $flops] flops"
            exit 1
        }
        set paths [find_timing_paths -from $flops -to $flops -path_delay max -group_path_count 1]
        if {[llength $paths] != 1} {
            puts "ACCUMULATOR LOGIC FAIL: lane $lane $register has no feedback path"
            exit 1
        }
        set path [lindex $paths 0]
        set points [get_property $path points]
        set cells {}
        foreach point $points {
            set pin [get_property $point pin]
            if {[get_property $pin direction] eq "output"} {
                lappend cells [get_property [get_cells -of_objects $pin] ref_name]
            }
        }
        set start [get_property [lindex $points 0] arrival]
        set end [get_property [lindex $points end] arrival]
        puts [format "lane %d %-8s %-16s -> %-16s logic %6.1f ps  slack %6.1f ps  %2d cells: %s" $lane $register \
            [regsub {.*\.} [get_full_name [get_property $path startpoint]] ""] \
            [regsub {.*\.} [get_full_name [get_property $path endpoint]] ""] \
            [expr {$end - $start}] [get_property $path slack] [llength $cells] [join $cells " "]]
        incr rows
    }
}
puts "accumulator logic: $rows registers reported"
