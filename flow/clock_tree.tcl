source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan.tcl
set block [ord::get_db_block]

# the tree is routed on M4 and above; estimates take M5's values, not the platform's far higher default
set_wire_rc -clock -layer M5

# SRAM clock pins leave the clock net while the tree is built, or the builder gives them a macro tree of their own
set clock_net [[$block findBTerm clk] getNet]
set macro_clock_pins {}
foreach term [$clock_net getITerms] {
    if {[[[$term getInst] getMaster] isBlock]} {
        lappend macro_clock_pins $term
    }
}
foreach term $macro_clock_pins {
    $term disconnect
}

# LVT buffers, bounded skew: the builder would otherwise spend skew on the data paths
set clock_buffers [lmap size {4 6f 8 12f 16f} { string cat BUFx $size _ASAP7_75t_L }]
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx24_ASAP7_75t_L \
    -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW)

# each SRAM hangs on the branch of its wrapper's read registers: a buffer of its own, at the level of their leaf
# buffer, drives its clock pins, whose 25 fF would slow that leaf by over 100 ps
set leaves {}
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || ![regexp {^(u_[a-z]+[0-9]?)\.(rdata|read_q)} [$inst getName] -> wrapper]} continue
    dict lappend leaves $wrapper [[$clock_pin getNet] getName]
}
set macro_pins {}
foreach term $macro_clock_pins {
    dict lappend macro_pins [[$term getInst] getName] $term
}
dict for {macro_name terms} $macro_pins {
    set wrapper [lindex [split $macro_name .] 0]
    set counts {}
    foreach name [dict get $leaves $wrapper] {
        dict incr counts $name
    }
    set leaf [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]]
    set leaf_buffer [[$leaf getFirstOutput] getInst]
    set branch [[$leaf_buffer findITerm A] getNet]
    foreach term $terms {
        $term connect $branch
    }
    set pins [lmap term $terms { string cat $macro_name / [[$term getMTerm] getName] }]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins $pins] \
        -buffer_name ${wrapper}_clock_buffer -net_name ${wrapper}_clock
    puts "$macro_name: clock from [$branch getName], the branch of [$leaf_buffer getName]"
}

source $::env(FLOW_DIR)/scan_reorder.tcl
detailed_placement

estimate_parasitics -placement
report_clock_skew
report_clock_skew -hold
report_clock_min_period

source $::env(FLOW_DIR)/gate.tcl
write_db $::env(OUTPUT_DB)
