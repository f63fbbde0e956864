set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# every base cell stays where it is; the fill comes out and goes back at the end
set fillers 0
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr fillers
        continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
puts "eco: $fillers fill cells taken out"

# incremental global route from here, so that only the nets touched below are routed again
global_route -start_incremental

# the delta, in the base's terms
proc reference_net {reference} {
    global block
    if {[regexp {^@port/(.*)$} $reference -> port]} {
        set net [[$block findBTerm $port] getNet]
    } elseif {[regexp {^@pin/(.*)/([^/]+)$} $reference -> name pin]} {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "eco: no cell $name" }
        set net [[$inst findITerm $pin] getNet]
    } else {
        set net [$block findNet $reference]
        if {$net eq "NULL"} { set net [odb::dbNet_create $block $reference] }
    }
    if {$net eq "NULL"} { error "eco: $reference has no net" }
    return $net
}

set scan_enable [[[$block findInst {u_reg_backend.sticky_q[0]$_SDFF_PP0_}] findITerm SE] getNet]
set added {}
set registers {}
set changed {}
set file [open $::env(ECO_DELTA)]
while {[gets $file line] >= 0} {
    set fields [split $line "\t"]
    switch [lindex $fields 0] {
        cell {
            lassign $fields - name master
            lappend added [odb::dbInst_create $block [$db findMaster $master] $name]
        }
        register {
            # a new register is the scan flop of its size and Vt, as the base's scan swap makes them
            lassign $fields - name master
            if {![regexp {^DFF([HL])QN(x[0-9]+_ASAP7_75t_.*)$} $master -> edge rest]} {
                error "eco: $name is a $master, which has no scan flop"
            }
            # brackets escaped, as the base's register names hold them, so that the DEF and the parasitics read
            # them as part of the name and not as a bus index
            set inst [odb::dbInst_create $block [$db findMaster SDF$edge$rest] [string map {[ \\[ ] \\]} $name]]
            [$inst findITerm SE] connect $scan_enable
            lappend added $inst
            lappend registers $inst
        }
        pin {
            lassign $fields - name pin reference
            set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
            if {$inst eq "NULL"} { set inst [$block findInst $name] }
            # the clock of a new register joins a leaf of the tree below
            if {$inst in $registers && $pin eq "CLK"} continue
            [$inst findITerm $pin] connect [reference_net $reference]
        }
        data {
            lassign $fields - name reference
            set term [[$block findInst $name] findITerm D]
            dict set changed $name [$term getNet]
            $term disconnect
            $term connect [reference_net $reference]
        }
        removed {}
        default { error "eco: unread line: $line" }
    }
}
close $file

# a base net that gains three or more new loads gives them a buffer of their own, so that the base's paths keep
# their slews; the reset bypasses, kit cells of one drive, would otherwise take nine
set new_loads {}
foreach inst $added {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$term isOutputSignal] || [$net getSigType] ne "SIGNAL"} continue
        set driver [driver_of $net]
        if {$driver eq "NULL" || [$driver getTypeName] ne "dbITerm" || [$driver getInst] in $added} continue
        dict lappend new_loads [$net getName] $term
    }
}
set buffers 0
dict for {name terms} $new_loads {
    if {[llength $terms] < 3} continue
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] eco_buffer_$buffers]
    set output [odb::dbNet_create $block eco_buffer_${buffers}_net]
    [$buffer findITerm A] connect [$block findNet $name]
    [$buffer findITerm Y] connect $output
    foreach term $terms {
        $term disconnect
        $term connect $output
    }
    lappend added $buffer
    incr buffers
}
puts "eco: [llength $added] cells added, [llength $registers] of them registers, $buffers buffers, [dict size $changed] registers take new data"

# the old data cones: cells left without a load go, back to registers, macros, clock gates and ports
proc kept {inst} {
    set master [[$inst getMaster] getName]
    expr {[[$inst getMaster] isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG|TAP)} $master] || [string match *u_bypass [$inst getName]]}
}
set removed {}
set touched {}
set pending [lmap net [dict values $changed] { $net getName }]
while {[llength $pending]} {
    set pending [lassign $pending name]
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set loads 0
    set driver NULL
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { set driver $term } else { incr loads }
    }
    if {$loads || [llength [$net getBTerms]] || $driver eq "NULL" || [kept [$driver getInst]]} {
        dict set touched [$net getName] 1
        continue
    }
    set inst [$driver getInst]
    set inputs {}
    foreach term [$inst getITerms] {
        if {![$term isOutputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "SIGNAL"} {
            lappend inputs [[$term getNet] getName]
        }
    }
    lappend removed "[$inst getName] [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    odb::dbNet_destroy $net
    lappend pending {*}$inputs
}
puts "eco: [llength $removed] base cells removed"
set out [open $::env(ECO_REMOVED) w]
puts $out [join $removed "\n"]
close $out

# placement near the pins each new cell connects to, drivers first, then legal in the gaps of the locked base
proc pin_center {term} {
    set inst [$term getInst]
    if {[$inst getPlacementStatus] eq "NONE"} { return {} }
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set unplaced $added
for {set round 0} {$round < 20 && [llength $unplaced]} {incr round} {
    set left {}
    foreach inst $unplaced {
        set points {}
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $net eq $scan_enable} continue
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst} continue
                set point [pin_center $other]
                if {[llength $point]} { lappend points $point }
            }
            foreach port [$net getBTerms] {
                set box [$port getBBox]
                lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        }
        if {[llength $points] == 0 || ($round < 10 && [llength $points] < 2)} {
            lappend left $inst
            continue
        }
        set x 0
        set y 0
        foreach point $points {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
        }
        $inst setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
        $inst setPlacementStatus PLACED
    }
    set unplaced $left
}
if {[llength $unplaced]} {
    error "eco: no place found for [llength $unplaced] cells, such as [[lindex $unplaced 0] getName]"
}
detailed_placement
check_placement -verbose

# clock: each new register joins the nearest leaf of the clk tree that no clock gate feeds and a scan chain passes,
# with at most four new sinks on one leaf
proc ungated {term} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [driver_of [$term getNet]]
        if {$driver eq "NULL"} { return 0 }
        if {[$driver getTypeName] eq "dbBTerm"} { return [expr {[$driver getName] eq "clk"}] }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} { return 0 }
        set term [$inst findITerm A]
        if {$term eq "NULL"} { return 0 }
    }
    return 0
}
proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
set order {}
set chained {}
set file [open $::env(SCAN_CHAINS)]
while {[gets $file line] >= 0} {
    lassign $line chain name
    lappend order [list $chain $name]
    dict set chained [[[[$block findInst $name] findITerm CLK] getNet] getName] 1
}
close $file
set leaves {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]] || ![ungated [$inst findITerm A]]} continue
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [dict exists $chained [[$term getNet] getName]]} {
            dict set leaves [[$term getNet] getName] [center $inst]
        }
    }
}
if {[dict size $leaves] == 0} {
    error "eco: no leaf of the clk tree is free of clock gates"
}
puts "eco: [dict size $leaves] leaves of clk without a clock gate"
set taken {}
set joined {}
foreach inst $registers {
    lassign [center $inst] x y
    set best ""
    foreach {leaf place} $leaves {
        if {[dict exists $taken $leaf] && [dict get $taken $leaf] >= 4} continue
        set distance [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "eco: every leaf near [$inst getName] is full" }
    [$inst findITerm CLK] connect [$block findNet $best]
    dict incr taken $best
    dict lappend joined $best $inst
    puts [format "eco: %s on %s, %.1f um from its buffer" [$inst getName] $best [expr {$best_distance / $micron}]]
}

# scan: the new registers of a leaf go into the chain just before the first flop of that leaf, so the links
# into and out of them stay on one leaf and need no lock-up latch
set stitched {}
dict for {leaf insts} $joined {
    set first ""
    foreach entry $order {
        set flop [$block findInst [lindex $entry 1]]
        if {[[[$flop findITerm CLK] getNet] getName] eq $leaf} {
            set first $flop
            set chain [lindex $entry 0]
            break
        }
    }
    if {$first eq ""} { error "eco: no chain passes leaf $leaf" }
    # farthest from that flop first, so that the chain ends beside it
    set incoming [[$first findITerm SI] getNet]
    [$first findITerm SI] disconnect
    set previous $incoming
    foreach inst [lsort -command [list apply {{target a b} {
        lassign [center $a] ax ay
        lassign [center $b] bx by
        lassign [center $target] tx ty
        expr {(abs($ax - $tx) + abs($ay - $ty)) > (abs($bx - $tx) + abs($by - $ty)) ? -1 : 1}
    }} $first] $insts] {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        dict lappend stitched $first [$inst getName]
    }
    [$first findITerm SI] connect $previous
}
set out [open $::env(ECO_SCAN_CHAINS) w]
foreach entry $order {
    lassign $entry chain name
    set flop [$block findInst $name]
    if {[dict exists $stitched $flop]} {
        foreach new [dict get $stitched $flop] { puts $out "$chain $new" }
    }
    puts $out "$chain $name"
}
close $out
puts "eco: [llength $registers] registers stitched before the first flop of their leaf"

global_connect
write_db $::env(ECO_PLACED_DB)

# the nets of new cells, and those that lost a load, lose their wires and are routed again
foreach inst $added {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
    }
}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set out [open $::env(ECO_NETS) w]
puts $out [join [lsort [dict keys $touched]] "\n"]
close $out
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
check_antennas
check_wiring

source $::env(FLOW_DIR)/gate.tcl
write_db $::env(OUTPUT_DB)
write_def [file rootname $::env(OUTPUT_DB)].def
