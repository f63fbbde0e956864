set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
set block [ord::get_db_block]

set nets {}
set file [open $::env(ECO_NETS)]
while {[gets $file name] >= 0} {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco route: no net $name" }
    lappend nets $net
}
close $file

# the touched nets lose their wires; the logic stage made its edits in a session of its own, so each net takes one
# pin off and on again here, which is what the incremental global route follows
global_route -start_incremental
foreach net $nets {
    set term [lindex [$net getITerms] 0]
    set inst [$term getInst]
    set held [list [$inst isDoNotTouch] [$net isDoNotTouch]]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    $term disconnect
    $term connect $net
    $inst setDoNotTouch [lindex $held 0]
    $net setDoNotTouch [lindex $held 1]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco route: [llength $nets] nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
check_antennas
check_wiring

set legal_placement 1
source $::env(FLOW_DIR)/gate.tcl
write_db $::env(OUTPUT_DB)
write_def [file rootname $::env(OUTPUT_DB)].def
