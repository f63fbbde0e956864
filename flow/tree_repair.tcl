set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
set block [ord::get_db_block]
set_wire_rc -clock -layer M5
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
