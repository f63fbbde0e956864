set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
set block [ord::get_db_block]

# hold on the routed parasitics, which sign-off extracts alike; the global-route estimate read hold about 3 ps
# better than the routes gave
foreach scene {func_slow func_fast shift_slow shift_fast} {
    read_spef -corner $scene $::env(SPEF)
}
report_worst_slack -max
report_worst_slack -min

# the cells in place stay there, and only the new hold buffers are placed, in the gaps
set masters {}
set locked {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -match_cell_footprint
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# the nets of new and resized cells lose their wires and are routed again
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
    }
}
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "hold repair on the routes: [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/hold_eco_drc.rpt -verbose 1
check_antennas
check_wiring

source $::env(FLOW_DIR)/gate.tcl
write_db $::env(OUTPUT_DB)
write_def [file rootname $::env(OUTPUT_DB)].def
