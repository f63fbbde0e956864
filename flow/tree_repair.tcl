set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
set block [ord::get_db_block]
set_wire_rc -clock -layer M5

# Lock-up latches: the reorder puts one wherever a chain passes to another leaf, and one stays unless the link
# without it keeps twice the hold margin in every scene, which is where the next leaf's clock comes no later than the
# last one's. The routes took up to 16 ps (3 ps on average) off such a bare link against this estimate, and below
# twice the margin most links dropped so far ended with a hold buffer instead.
set links {}
foreach latch [$block getInsts] {
    if {![string match scan_lockup_* [$latch getName]]} continue
    set latched [[$latch findITerm Q] getNet]
    set captures [lmap term [$latched getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
    if {[llength $captures] != 1 || [llength [$latched getBTerms]]} continue
    set capture [lindex $captures 0]
    $capture disconnect
    $capture connect [[$latch findITerm D] getNet]
    lappend links [list $latch $latched $capture]
}
estimate_parasitics -placement
set kept 0
foreach link $links {
    lassign $link latch latched capture
    set pin [get_pins [[$capture getInst] getName]/[[$capture getMTerm] getName]]
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack] || $slack < 2 * $::env(HOLD_MARGIN)} {
        $capture disconnect
        $capture connect $latched
        incr kept
    } else {
        odb::dbInst_destroy $latch
        odb::dbNet_destroy $latched
    }
}
puts "lock-up latches: $kept of [llength $links] kept"
estimate_parasitics -placement

repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

detailed_placement
check_placement -verbose

report_worst_slack -max
report_worst_slack -min
foreach scene {func_slow func_fast shift_slow shift_fast} {
    report_checks -scenes $scene -path_delay min_max -format end -group_path_count 3
}

source $::env(FLOW_DIR)/gate.tcl
write_db $::env(OUTPUT_DB)
