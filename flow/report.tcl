set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]

# setup at the slow corner, with the derates and uncertainty of the SDC
report_worst_slack -max > $reports/placed_wns.txt
report_tns >> $reports/placed_wns.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $reports/placed_paths.txt
report_checks -path_delay min -group_path_count 5 > $reports/placed_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed_electrical.txt

# area and threshold voltages
report_design_area > $reports/placed_area.txt
report_cell_usage -verbose > $reports/placed_cells.txt
set cells 0
set vt {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} { dict incr vt $flavour }
}
set file [open $reports/placed_vt.txt w]
dict for {flavour count} $vt {
    puts $file [format "%-3s %7d %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
puts $file [format "all %7d" $cells]
close $file

# routing demand from a trial global route, which is not kept
global_route -allow_congestion -verbose -congestion_report_file $reports/placed_congestion.rpt
