source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan.tcl
set block [ord::get_db_block]

# the tree is routed on M4 and above; estimates take M5's values, not the platform's far higher default
set_wire_rc -clock -layer M5

# the SRAMs' clock gates leave the clock net while the tree is built, or the builder gives them a tree of their own
set clock_net [[$block findBTerm clk] getNet]
set macro_gates {}
foreach term [$clock_net getITerms] {
    set inst [$term getInst]
    if {[regexp {^u_[a-z]+[0-9]?\.u_macro_gate} [$inst getName]]} {
        dict set macro_gates [$inst getName] $term
    }
}
set macro_count [llength [lsearch -all [lmap inst [$block getInsts] { [$inst getMaster] isBlock }] 1]]
if {[dict size $macro_gates] < $macro_count} {
    error "[dict size $macro_gates] SRAM clock gates on the clock net for $macro_count SRAMs"
}
dict for {gate_name term} $macro_gates {
    $term disconnect
}

# LVT buffers, bounded skew: the builder would otherwise spend skew on the data paths
set clock_buffers [lmap size {4 6f 8 12f 16f} { string cat BUFx $size _ASAP7_75t_L }]
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx24_ASAP7_75t_L \
    -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW)

# each SRAM's gate hangs on the branch of its wrapper's read strobe, at the level of that leaf's buffer, and
# drives the SRAM through a buffer of its own, since the 25 fF of its clock pins would slow a leaf by over 100 ps
dict for {gate_name term} $macro_gates {
    set wrapper [lindex [split $gate_name .] 0]
    set strobe [$block findInst "$wrapper.read_q\$_DFF_P_"]
    if {$strobe eq "NULL"} {
        error "no read strobe register in $wrapper"
    }
    set leaf [[$strobe findITerm CLK] getNet]
    set leaf_buffer [[$leaf getFirstOutput] getInst]
    set branch [[$leaf_buffer findITerm A] getNet]
    $term connect $branch
    set gate [$term getInst]
    set gated [[$gate findITerm GCLK] getNet]
    set pins [lmap load [$gated getITerms] {
        if {[$load isOutputSignal]} continue
        string cat [[$load getInst] getName] / [[$load getMTerm] getName]
    }]
    set stem [join [lrange [split $gate_name .] 0 1] _]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins $pins] \
        -buffer_name ${stem}_clock_buffer -net_name ${stem}_clock
    puts "[$gate getName]: clock from [$branch getName], the branch of [$leaf_buffer getName]"
}

source $::env(FLOW_DIR)/scan_reorder.tcl
detailed_placement

estimate_parasitics -placement
report_clock_skew
report_clock_skew -hold
report_clock_min_period

source $::env(FLOW_DIR)/gate.tcl
write_db $::env(OUTPUT_DB)
