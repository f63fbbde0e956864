set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
set reports $::env(REPORTS_DIR)
set final [file rootname $::env(OUTPUT_DB)]

# fill: plain fillers of each Vt, whose only metal is the rails, so the finished routes stay clean
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set legal_placement 1
source $::env(FLOW_DIR)/gate.tcl
write_db $::env(OUTPUT_DB)
write_def $final.def
write_verilog $final.v

# parasitics of the routed wires, then timing in each mode at each corner
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $final.spef
read_spef $final.spef
set summary [open $reports/final_slack.txt w]
foreach scene {func_slow func_fast shift_slow shift_fast} {
    foreach {check delay} {setup max hold min} {
        report_checks -scenes $scene -path_delay $delay -format end -group_path_count 5 > $reports/final_${check}_$scene.txt
        with_output_to_variable slacks {report_checks -scenes $scene -path_delay $delay -format slack_only}
        puts $summary "$check, $scene\n$slacks"
    }
}
close $summary
report_tns
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
report_design_area > $reports/final_area.txt
