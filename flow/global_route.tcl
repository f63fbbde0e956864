set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
set_wire_rc -clock -layer M5

# capacity held back for detailed routing; the same share on every layer keeps the SRAM pin edges below 100%
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $::env(REPORTS_DIR)/route_congestion.rpt -verbose

# timing on the routes, both corners and both modes
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental

# the kit's technology LEF has no antenna rules and the library no diode, so this check must find nothing
check_antennas

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
foreach scene {func_slow func_fast shift_slow shift_fast} {
    report_checks -scenes $scene -path_delay min_max -format end -group_path_count 3
}

source $::env(FLOW_DIR)/gate.tcl
write_db $::env(OUTPUT_DB)
