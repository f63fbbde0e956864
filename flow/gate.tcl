set block [ord::get_db_block]
set faults {}

# a spare that no change has used: every input on a tie cell of its own group, every output open
proc unused_spare {inst} {
    if {$inst eq "NULL" || ![regexp {^spare_(\d+)_} [$inst getName] -> group]} { return 0 }
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {[$term isOutputSignal]} {
            if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { return 0 }
        } elseif {[$term isInputSignal]} {
            if {$net eq "NULL"} { return 0 }
            set tied 0
            foreach other [$net getITerms] {
                set driver [$other getInst]
                if {[$other isOutputSignal] && [string match spare_${group}_* [$driver getName]]
                    && [string match TIE* [[$driver getMaster] getName]]} {
                    set tied 1
                }
            }
            if {!$tied} { return 0 }
        }
    }
    return 1
}

# constraints; scan inputs of flops count only once the chains are stitched
with_output_to_variable setup_report {check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops}
set heading ""
foreach line [split $setup_report "\n"] {
    if {[string match Warning* $line]} {
        set heading $line
    } elseif {[regexp {^\s+(\S+)/SI$} $line -> name] && [[[$block findInst $name] findITerm SI] getNet] eq "NULL"} {
        continue
    } elseif {[string match "*unclocked*" $heading] && [regexp {^\s+(spare_\S+)/CLK$} $line -> name]
              && [unused_spare [$block findInst $name]]} {
        # an unused spare flop has its clock tied low; one that a metal-only change has used must have a clock
        continue
    } elseif {[string trim $line] ne "" && $heading ne ""} {
        # an endpoint behind an asynchronous input is bounded by its set_max_delay, which check_setup does not count
        set bounded ""
        if {[string match "*unconstrained endpoint*" $heading]} {
            with_output_to_variable bounded {report_checks -to [string trim $line] -format end}
        }
        if {![regexp {max_delay|\d\s*$} [string trim $bounded]]} {
            lappend faults "$heading [string trim $line]"
        }
    }
}

# macros: placed and fixed, on the manufacturing grid, inside the core, apart
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "macro $name is [$inst getPlacementStatus]"
        continue
    }
    set box [$inst getBBox]
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend faults "macro $name lies off the manufacturing grid at $x $y"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name lies outside the core"
    }
}
foreach first $macros {
    foreach second $macros {
        if {[$first getName] >= [$second getName]} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMax] > [$b xMin] && [$b xMax] > [$a xMin] && [$a yMax] > [$b yMin] && [$b yMax] > [$a yMin]} {
            lappend faults "macros [$first getName] and [$second getName] overlap"
        }
    }
}

# supplies: every supply pin of every instance on a net of its kind
set unconnected 0
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        set kind [[$term getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            incr unconnected
            if {$unconnected <= 10} {
                lappend faults "supply pin [$inst getName]/[[$term getMTerm] getName] is not on a $kind net"
            }
        }
    }
}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || ![llength [$net getSWires]]} {
        lappend faults "supply net $net_name has no grid"
    }
}

# the grid alone until the cells stand legally in their rows
set legal [expr {[info exists legal_placement] && $legal_placement}]
foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name {*}[expr {$legal ? "" : "-floorplanning"}]} message]} {
        lappend faults "supply net $net_name: $message"
    }
}

if {[llength $faults]} {
    puts stderr "FLOW FAIL in [file tail $::env(OUTPUT_DB)]: [llength $faults] faults"
    foreach fault [lrange $faults 0 29] {
        puts stderr "  $fault"
    }
    exit 1
}
puts "gate: constraints complete, [llength $macros] macros legal, supplies connected"
