set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
set reports $::env(REPORTS_DIR)

# the routed parasitics for each corner; the kit has one set of extraction rules, so one file serves all four scenes
foreach scene {func_slow func_fast shift_slow shift_fast} {
    read_spef -corner $scene $::env(SPEF)
}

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
source $::env(FLOW_DIR)/gate_report.tcl
