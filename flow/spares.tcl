source $::env(FLOW_DIR)/setup.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

# one group, from the cells of the release 1.2 ECO, all LVT: master, name, count, and the tie net of its inputs
set mix {
    INVx1 inv 8 low
    BUFx2 buf2 1 low
    BUFx4 buf4 1 low
    NAND2x1 nand2 2 high
    NAND3x1 nand3 1 high
    NOR2x1 nor2 2 high
    NOR3x1 nor3 1 high
    AOI21x1 aoi21 1 high
    AOI22x1 aoi22 2 high
    OAI21x1 oai21 1 high
    OAI22x1 oai22 1 high
    XOR2x1 xor2 1 low
    SDFHx1 sdf 2 low
}
set vt _ASAP7_75t_L

# staggered grid over the core: lines of groups at most pitch_y apart, the first and last on the core's edges,
# and every other line shifted by half a pitch; each line also ends near the core's edges
set pitch_x [expr {44.0 * $micron}]
set pitch_y [expr {25.0 * $micron}]
set tiers 4

# rows by their lower edge, and the fixed cells (taps, macros) that stand in each
set all_rows [$block getRows]
set row_height [[[lindex $all_rows 0] getSite] getHeight]
set rows {}
foreach row $all_rows {
    dict lappend rows [[$row getBBox] yMin] $row
}
set taken {}
foreach inst [$block getInsts] {
    if {![$inst isFixed]} continue
    set box [$inst getBBox]
    dict for {y row_list} $rows {
        if {$y >= [$box yMax] || $y + $row_height <= [$box yMin]} continue
        foreach row $row_list {
            dict lappend taken [$row getName] [list [$box xMin] [$box xMax]]
        }
    }
}

# the site-aligned x nearest to want at which width fits in the row beside what stands there, or "" if none
# within reach
proc free_x {row want width reach} {
    global taken
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set busy [expr {[dict exists $taken [$row getName]] ? [dict get $taken [$row getName]] : {}}]
    for {set step 0} {$step * $site <= $reach} {incr step} {
        foreach x [list [expr {$want + $step * $site}] [expr {$want - $step * $site}]] {
            set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
            if {$x < [$box xMin] || $x + $width > [$box xMax]} continue
            set clear 1
            foreach span $busy {
                if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
                    set clear 0
                    break
                }
            }
            if {$clear} { return $x }
        }
    }
    return ""
}

# distance from a point to a row, in database units
proc row_distance {row x y} {
    set box [$row getBBox]
    set dx [expr {max(0, max([$box xMin] - $x, $x - [$box xMax]))}]
    set dy [expr {max(0, max([$box yMin] - $y, $y - [$box yMax]))}]
    expr {$dx + $dy}
}

# cells of one group, widest first, dealt out over the tiers of the group, one row each
set cells {}
foreach {cell kind count tie} $mix {
    set master [$db findMaster $cell$vt]
    if {$master eq "NULL"} { error "no master $cell$vt" }
    for {set index 0} {$index < $count} {incr index} {
        lappend cells [list $master ${kind}_$index $tie [$master getWidth]]
    }
}
lappend cells [list [$db findMaster TIEHIx1$vt] tiehi - [[$db findMaster TIEHIx1$vt] getWidth]]
lappend cells [list [$db findMaster TIELOx1$vt] tielo - [[$db findMaster TIELOx1$vt] getWidth]]
set cells [lsort -integer -decreasing -index 3 $cells]
set tier_cells [lrepeat $tiers {}]
set tier_widths [lrepeat $tiers 0]
foreach cell $cells {
    set narrowest 0
    for {set tier 1} {$tier < $tiers} {incr tier} {
        if {[lindex $tier_widths $tier] < [lindex $tier_widths $narrowest]} { set narrowest $tier }
    }
    lset tier_cells $narrowest [concat [lindex $tier_cells $narrowest] [list $cell]]
    lset tier_widths $narrowest [expr {[lindex $tier_widths $narrowest] + [lindex $cell 3]}]
}

# grid points; one that falls on a macro or its keep-out moves to the nearest row, and is dropped if that
# brings it within a quarter pitch of another
set core [$block getCoreArea]
set points {}
set line_count [expr {int(ceil([$core dy] / $pitch_y)) + 1}]
set edge $micron
for {set line 0} {$line < $line_count} {incr line} {
    set y [expr {int([$core yMin] + $edge + $line * ([$core dy] - 2 * $edge) / ($line_count - 1))}]
    set xs {}
    set x [expr {[$core xMin] + $edge + ($line % 2) * $pitch_x / 2}]
    while {$x < [$core xMax] - $edge} {
        lappend xs [expr {int($x)}]
        set x [expr {$x + $pitch_x}]
    }
    if {[$core xMax] - $edge - [lindex $xs end] > $pitch_x / 2} {
        lappend xs [expr {int([$core xMax] - $edge)}]
    }
    foreach x $xs {
        set nearest ""
        foreach row $all_rows {
            set distance [row_distance $row $x $y]
            if {$nearest eq "" || $distance < $nearest_distance} {
                set nearest $row
                set nearest_distance $distance
            }
        }
        if {$nearest_distance > 0} {
            set box [$nearest getBBox]
            set x [expr {min(max($x, [$box xMin] + 3 * $micron), [$box xMax] - 3 * $micron)}]
            set y [expr {min(max($y, [$box yMin]), [$box yMax])}]
        }
        set crowded 0
        foreach point $points {
            if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) < $pitch_x / 4} { set crowded 1 }
        }
        if {!$crowded} { lappend points [list $x $y] }
    }
}

# each group on the rows nearest its point, legal beside the taps
set group 0
foreach point $points {
    lassign $point x y
    set near [lsort -integer -index 1 [lmap row $all_rows { list $row [row_distance $row $x $y] }]]
    set placed {}
    foreach candidate $near {
        set row [lindex $candidate 0]
        if {[lindex $candidate 1] > 4 * $micron} break
        if {[lsearch -exact [lmap item $placed { lindex $item 0 }] [[$row getBBox] yMin]] >= 0} continue
        set tier [llength $placed]
        set width [lindex $tier_widths $tier]
        set left [free_x $row [expr {$x - $width / 2}] $width [expr {3 * $micron}]]
        if {$left eq ""} continue
        lappend placed [list [[$row getBBox] yMin] $row $left $tier]
        if {[llength $placed] == $tiers} break
    }
    if {[llength $placed] < $tiers} {
        error "spares: no room for group $group near [expr {$x / $micron}] [expr {$y / $micron}]"
    }

    set high [odb::dbNet_create $block spare_${group}_high]
    set low [odb::dbNet_create $block spare_${group}_low]
    foreach item $placed {
        lassign $item - row left tier
        foreach cell [lindex $tier_cells $tier] {
            lassign $cell master name tie width
            set inst [odb::dbInst_create $block $master spare_${group}_$name]
            $inst setOrient [$row getOrient]
            $inst setLocation $left [[$row getBBox] yMin]
            $inst setPlacementStatus FIRM
            switch $name {
                tiehi { [$inst findITerm H] connect $high }
                tielo { [$inst findITerm L] connect $low }
                default {
                    foreach term [$inst getITerms] {
                        if {[$term isInputSignal]} { $term connect [expr {$tie eq "high" ? $high : $low}] }
                    }
                }
            }
            dict lappend taken [$row getName] [list $left [expr {$left + $width}]]
            set left [expr {$left + $width}]
        }
    }
    incr group
}
global_connect

# spares and their tie nets under dont_touch; the flops are left free of it, because the tree builder can stop on
# a dont_touch flop, and their fixed places and dont_touch tie nets hold them
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    if {[string match SDF* [[$inst getMaster] getName]]} continue
    set_dont_touch [get_cells [$inst getName]]
}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} { set_dont_touch [get_nets [$net getName]] }
}
puts [format "spares: %d groups of %d cells, %d spare cells, pitch %.1f um along a line and %.1f um between lines" \
    $group [llength $cells] [expr {$group * [llength $cells]}] [expr {$pitch_x / $micron}] \
    [expr {([$core dy] - 2 * $edge) / ($line_count - 1) / double($micron)}]]

detailed_placement
check_placement -verbose

set legal_placement 1
source $::env(FLOW_DIR)/gate.tcl
write_db $::env(OUTPUT_DB)
write_def [file rootname $::env(OUTPUT_DB)].def
