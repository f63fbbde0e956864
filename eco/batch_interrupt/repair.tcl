set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
set block [ord::get_db_block]

# setup and hold on the routed parasitics, as sign-off extracts them
foreach scene {func_slow func_fast shift_slow shift_fast} {
    read_spef -corner $scene $::env(SPEF)
}

# the constraints again, now on the routed parasitics, so that the ports count from the register nearest the mean
# clock arrival on these wires, as in sign-off; read before them, the pick moved by 10 ps of latency at FF
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
read_sdc -mode func $::env(SDC_FILE)
proc worst {scene delay} {
    with_output_to_variable report {report_checks -scenes $scene -path_delay $delay -format slack_only}
    set worst ""
    foreach line [split $report "\n"] {
        if {[regexp {^\S+.*\s(-?[0-9]+\.[0-9]+)\s*$} $line -> slack] && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    if {$worst eq ""} { error "eco repair: no slack read for $scene" }
    return $worst
}
proc slacks {label} {
    set result {}
    foreach scene {func_slow func_fast shift_slow shift_fast} {
        set setup [worst $scene max]
        set hold [worst $scene min]
        puts "eco repair, $label, $scene: setup $setup, hold $hold"
        dict set result $scene [list $setup $hold]
    }
    return $result
}
set before [slacks before]

# only new cells are placed, in the gaps; base cells keep their places and footprints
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
# repair runs only where a margin is missed, because the router's hold repair also pads paths that meet hold
# narrowly, which here are base paths that the ECO left alone
set worst_setup [tcl::mathfunc::min {*}[lmap {scene pair} $before { lindex $pair 0 }]]
set worst_hold [tcl::mathfunc::min {*}[lmap {scene pair} $before { lindex $pair 1 }]]
if {$worst_setup < $::env(ROUTE_SETUP_MARGIN)} {
    repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -match_cell_footprint
}
if {$worst_hold < $::env(ECO_HOLD_MARGIN)} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -match_cell_footprint
}
detailed_placement
slacks "after repair, on the old wires"
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# the nets of new and resized cells lose their wires and are routed again
set touched {}
set resized 0
set added 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name]} {
        if {[dict get $masters $name] eq [[$inst getMaster] getName]} continue
        incr resized
    } else {
        incr added
    }
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
    }
}
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco repair: $added cells added, $resized resized, [dict size $touched] nets routed again"
set out [open $::env(ECO_NETS) w]
puts $out [join [lsort [dict keys $touched]] "\n"]
close $out
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_repair_drc.rpt -verbose 1
check_antennas
check_wiring

source $::env(FLOW_DIR)/gate.tcl
write_db $::env(OUTPUT_DB)
write_def [file rootname $::env(OUTPUT_DB)].def
