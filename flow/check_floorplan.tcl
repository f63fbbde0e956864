foreach lef [list $::env(TECH_LEF) {*}$::env(SC_LEF) {*}$::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
source $::env(CHECK_OUTLINE)

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set misses {}
set checked 0
proc expect {condition message} {
    global misses checked
    incr checked
    if {![uplevel 1 [list expr $condition]]} { lappend misses $message }
}
proc um {value} { expr {$value / $::micron} }
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set tolerance 0.001

# settings of the flow
expect {$::env(CORE_UTILIZATION) == 53} "utilization setting is $::env(CORE_UTILIZATION)%, not 53%"
expect {$::env(CORE_ASPECT_RATIO) == 1.4} "aspect setting is $::env(CORE_ASPECT_RATIO), not 1.4"
expect {$::env(MAX_ROUTING_LAYER) eq "M7"} "signals may route up to $::env(MAX_ROUTING_LAYER), not M7"

# outline: 1.4:1, long side east-west, 53% of the synthesized cells and macros
set ratio [expr {$core_width / $core_height}]
expect {abs($ratio - 1.4) <= 0.014} [format "core is %.3f:1, not 1.4:1 within 1%%" $ratio]
set start_utilization [expr {100 * ($synthesized_cell_area + $synthesized_macro_area) / ($core_width * $core_height)}]
expect {$start_utilization > 50.5 && $start_utilization <= 53.0} [format "synthesized netlist fills %.1f%% of the core, not 53%%" $start_utilization]
expect {abs($core_width - $::core_width) < $tolerance && abs($core_height - $::core_height) < $tolerance} \
    "core is [format %.3f $core_width] x [format %.3f $core_height], the outline settings say $::core_width x $::core_height"

# macros: orientation, edges, grid and tracks
set macro_halo 2.16
set expected {
    u_dict0.u_macro {MY north west}
    u_dict1.u_macro {R0 north east}
    u_cov.u_macro {R0 north between}
    u_fac.u_macro {MY north between}
    u_bin0.u_macro {R0 east east}
    u_bin1.u_macro {R0 east east}
}
set boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { dict set boxes [$inst getName] $inst }
}
expect {[dict size $boxes] == 6} "[dict size $boxes] macros, not 6"
dict for {name want} $expected {
    if {![dict exists $boxes $name]} {
        lappend misses "macro $name is missing"
        continue
    }
    lassign $want orientation edge side
    set inst [dict get $boxes $name]
    set box [$inst getBBox]
    set left [um [$box xMin]]
    set right [um [$box xMax]]
    set bottom [um [$box yMin]]
    set top [um [$box yMax]]
    expect {[$inst getOrient] eq $orientation} "$name is [$inst getOrient], not $orientation"
    expect {[$inst getPlacementStatus] in {FIRM LOCKED}} "$name is [$inst getPlacementStatus], not fixed"
    switch $edge {
        north { expect {abs($top - $core_top) < $tolerance} "$name is not flush with the north edge" }
        east { expect {abs($right - $core_right) < $tolerance} "$name is not flush with the east edge" }
    }
    set middle [expr {($left + $right) / 2}]
    switch $side {
        west { expect {$middle < $core_left + $core_width / 2} "$name is not in the west half" }
        east { expect {$middle > $core_left + $core_width / 2} "$name is not in the east half" }
    }
    lassign [$inst getOrigin] x y
    expect {($y - 12) % 48 == 12 || $y % 48 == 0} "$name is off the M4 tracks (y [um $y])"
}
if {[dict exists $boxes u_dict0.u_macro] && [dict exists $boxes u_dict1.u_macro]} {
    set west_bank [um [[[dict get $boxes u_dict0.u_macro] getBBox] xMax]]
    set east_bank [um [[[dict get $boxes u_dict1.u_macro] getBBox] xMin]]
    foreach name {u_cov.u_macro u_fac.u_macro} {
        if {![dict exists $boxes $name]} continue
        set box [[dict get $boxes $name] getBBox]
        expect {[um [$box xMin]] > $west_bank && [um [$box xMax]] < $east_bank} "$name is not between the dictionary banks"
    }
}

# channels: room for the pin escape and the hold buffers in front of every macro's pins, which face west in R0 and east in MY
set channel [expr {$macro_halo + 4.0}]
foreach inst [dict values $boxes] {
    set box [$inst getBBox]
    set west [expr {[$inst getOrient] eq "R0"}]
    set free [expr {$west ? [um [$box xMin]] - $core_left : $core_right - [um [$box xMax]]}]
    foreach other [dict values $boxes] {
        set across [$other getBBox]
        if {$other eq $inst || [$across yMax] <= [$box yMin] || [$across yMin] >= [$box yMax]} continue
        if {$west && [$across xMax] <= [$box xMin]} {
            set free [expr {min($free, [um [$box xMin]] - [um [$across xMax]])}]
        } elseif {!$west && [$across xMin] >= [$box xMax]} {
            set free [expr {min($free, [um [$across xMin]] - [um [$box xMax]])}]
        }
    }
    expect {$free >= $channel} [format "%s has %.1f um in front of its pins, not %.1f" [$inst getName] $free $channel]
}

# keep-outs: no row within the halo of a macro, and once the cells stand in the rows, no cell
set row_origin [[lindex [$block getRows] 0] getOrigin]
set legal 1
foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock]} continue
    lassign [$cell getOrigin] x y
    if {($y - [lindex $row_origin 1]) % 270 || ($x - [lindex $row_origin 0]) % 54} {
        set legal 0
        break
    }
}
if {!$legal} { puts "cells are not legalized yet: keep-outs are held by the rows alone" }
foreach inst [dict values $boxes] {
    set box [$inst getBBox]
    set halo [expr {round(($macro_halo - 0.01) * $micron)}]
    set left [expr {[$box xMin] - $halo}]
    set right [expr {[$box xMax] + $halo}]
    set bottom [expr {[$box yMin] - $halo}]
    set top [expr {[$box yMax] + $halo}]
    foreach row [$block getRows] {
        set area [$row getBBox]
        if {[$area xMax] > $left && [$area xMin] < $right && [$area yMax] > $bottom && [$area yMin] < $top} {
            lappend misses "row [$row getName] lies within the keep-out of [$inst getName]"
            break
        }
    }
    foreach cell [expr {$legal ? [$block getInsts] : {}}] {
        if {[[$cell getMaster] isBlock]} continue
        set area [$cell getBBox]
        if {[$area xMax] > $left && [$area xMin] < $right && [$area yMax] > $bottom && [$area yMin] < $top} {
            lappend misses "cell [$cell getName] lies within the keep-out of [$inst getName]"
            break
        }
    }
}

# pins: side and layer by name
set spans {}
foreach term [$block getBTerms] {
    set name [$term getName]
    set pins [$term getBPins]
    if {[$term getSigType] in {POWER GROUND}} {
        foreach pin $pins {
            foreach box [$pin getBoxes] {
                expect {[[$box getTechLayer] getName] eq "M9"} "supply pin $name on [[$box getTechLayer] getName], not M9"
            }
        }
        continue
    }
    expect {[llength $pins] == 1} "port $name has [llength $pins] pins"
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[string match s_axis_* $name]} {
        set want {west {M4 M6}}
    } elseif {[string match m_axis_* $name]} {
        set want {east {M4 M6}}
    } else {
        set want {south {M5 M7}}
    }
    lassign $want side layers
    switch $side {
        west { set on_side [expr {[$box xMin] == [$die xMin]}]; dict lappend spans west $y }
        east { set on_side [expr {[$box xMax] == [$die xMax]}]; dict lappend spans east $y }
        south { set on_side [expr {[$box yMin] == [$die yMin]}]; dict lappend spans south $x }
    }
    expect {$on_side} "port $name is not on the $side edge"
    expect {$layer in $layers} "port $name is on $layer, not [join $layers { or }]"
}
if {[dict exists $spans west]} {
    set ys [lsort -real [dict get $spans west]]
    expect {[lindex $ys end] - [lindex $ys 0] > 0.8 * $core_height} "snapshot pins span less than 80% of the west edge"
}

# routing layers: supply alone above M7
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {!$supply && $layer in {M8 M9}} {
                lappend misses "signal net [$net getName] has wires on $layer"
            }
        }
    }
    if {$supply} continue
    # routed wires: the layers of paths, and the upper layers of vias (decoder codes 0 to 3 and 7, 12 at the end)
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {[set code [$decoder next]] != 12} {
            set layer ""
            if {$code <= 3} {
                set layer [[$decoder getLayer] getName]
            } elseif {$code == 7} {
                set layer [[[$decoder getTechVia] getTopLayer] getName]
            }
            if {$layer in {M8 M9}} {
                lappend misses "signal net [$net getName] is routed on $layer"
                break
            }
        }
    }
}
foreach name {VDD VSS} {
    set layers {}
    foreach wire [[$block findNet $name] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} { dict set layers [[$box getTechLayer] getName] 1 }
        }
    }
    foreach layer {M1 M2 M5 M6 M8 M9} {
        expect {[dict exists $layers $layer]} "$name has no grid on $layer"
    }
}

# scan: trace each chain from scan_in through the scan inputs to scan_out, across buffers
proc driver {net} {
    foreach term [$net getBTerms] { if {[$term getIoType] eq "INPUT"} { return $term } }
    foreach term [$net getITerms] { if {[$term isOutputSignal]} { return $term } }
    return NULL
}
proc clock_of {inst} {
    set term [$inst findITerm CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$term getNet]
        if {$net eq "NULL"} { return "" }
        set source [driver $net]
        if {$source eq "NULL"} { return "" }
        if {[string match *dbBTerm $source]} { return [$source getName] }
        set gate [$source getInst]
        switch -glob [[$gate getMaster] getName] {
            ICG* { set term [$gate findITerm CLK] }
            BUF* - INV* - HB* { set term [$gate findITerm A] }
            default { return "" }
        }
    }
    return ""
}
# the scan inputs and scan_out ports that a net reaches through buffers, inverters and lock-up latches; the
# clocks of the latches passed go to latch_clocks
proc scan_loads {net} {
    set found {}
    foreach port [$net getBTerms] { if {[string match scan_out* [$port getName]]} { lappend found $port } }
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        set pin [[$term getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$pin eq "SI"} {
            lappend found $term
        } elseif {[regexp {^(BUF|INV|HB)} $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
            lappend found {*}[scan_loads [[$inst findITerm Y] getNet]]
        } elseif {[string match DLL* $master] && $pin eq "D" && [[$inst findITerm Q] getNet] ne "NULL"} {
            lappend ::latch_clocks [clock_of $inst]
            lappend found {*}[scan_loads [[$inst findITerm Q] getNet]]
        }
    }
    return $found
}
# a spare that no change has used: every input on a tie cell of its own group, every output open
proc unused_spare {inst} {
    if {![regexp {^spare_(\d+)_} [$inst getName] -> group]} { return 0 }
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

set chained {}
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm scan_in\[$chain\]]
    set net [$port getNet]
    set clocks {}
    set length 0
    set ended 0
    set latches 0
    while {$net ne "NULL" && $length < 100000} {
        set ::latch_clocks {}
        set loads [scan_loads $net]
        foreach clock $::latch_clocks {
            dict set clocks $clock 1
            incr latches
        }
        if {[llength $loads] != 1} {
            lappend misses "chain $chain breaks after $length flops: [llength $loads] scan loads on [$net getName]"
            break
        }
        set load [lindex $loads 0]
        if {[string match *dbBTerm $load]} {
            expect {[$load getName] eq "scan_out\[$chain\]"} "chain $chain ends on [$load getName]"
            set ended 1
            break
        }
        set inst [$load getInst]
        if {[dict exists $chained [$inst getName]]} {
            lappend misses "[$inst getName] lies twice in the chains"
            break
        }
        dict set chained [$inst getName] $chain
        dict set clocks [clock_of $inst] 1
        incr length
        set last $inst
        set net [[$inst findITerm QN] getNet]
    }
    expect {$ended} "chain $chain does not reach scan_out\[$chain\]"
    expect {[dict size $clocks] == 1} "chain $chain mixes clocks [dict keys $clocks]"
    set want [expr {$chain == 7 ? "reg_clk" : "clk"}]
    expect {[lindex [dict keys $clocks] 0] eq $want} "chain $chain runs on [dict keys $clocks], not $want"
    lappend lengths $length
    puts "chain $chain: $length flops and $latches lock-up latches on [dict keys $clocks]"
}
set core_lengths [lrange $lengths 0 6]
set longest [tcl::mathfunc::max {*}$core_lengths]
set shortest [tcl::mathfunc::min {*}$core_lengths]
expect {$longest - $shortest <= 1 + $longest / 100} "chains 0 to 6 range from $shortest to $longest flops"

# every flop in a chain but the reset synchronizers: flops cleared from a port, and the plain flops that follow them
set synchronizer {}
foreach inst [$block getInsts] {
    set clear [$inst findITerm RESETN]
    if {$clear eq "NULL" || [$clear getNet] eq "NULL"} continue
    set source [driver [$clear getNet]]
    while {$source ne "NULL" && ![string match *dbBTerm $source] && [regexp {^(BUF|INV|HB)} [[[$source getInst] getMaster] getName]]} {
        set source [driver [[[$source getInst] findITerm A] getNet]]
    }
    if {$source ne "NULL" && [string match *dbBTerm $source]} { dict set synchronizer [$inst getName] 1 }
}
set grown 1
while {$grown} {
    set grown 0
    foreach inst [$block getInsts] {
        if {![string match DFFHQN* [[$inst getMaster] getName]] || [dict exists $synchronizer [$inst getName]]} continue
        set source [driver [[$inst findITerm D] getNet]]
        while {$source ne "NULL" && ![string match *dbBTerm $source] && [regexp {^(BUF|INV|HB)} [[[$source getInst] getMaster] getName]]} {
            set source [driver [[[$source getInst] findITerm A] getNet]]
        }
        if {$source ne "NULL" && ![string match *dbBTerm $source] && [dict exists $synchronizer [[$source getInst] getName]]} {
            dict set synchronizer [$inst getName] 1
            set grown 1
        }
    }
}
set clocks {clk 0 reg_clk 0}
set spare_flops 0
set used_spare_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF)} $master]} continue
    set name [$inst getName]
    if {[dict exists $synchronizer $name]} {
        expect {![dict exists $chained $name]} "reset synchronizer flop $name is in a chain"
        continue
    }
    # an unused spare flop has its clock tied low and stays out of the chains; a used one is a scan flop like any other
    if {[unused_spare $inst]} {
        incr spare_flops
        continue
    }
    if {[string match spare_* $name]} { incr used_spare_flops }
    expect {[dict exists $chained $name]} "flop $name ($master) is in no chain"
    if {[dict exists $chained $name]} { dict incr clocks [clock_of $inst] }
}
expect {[dict get $clocks reg_clk] == [lindex $lengths 7]} "chain 7 holds [lindex $lengths 7] of [dict get $clocks reg_clk] reg_clk flops"
puts "reset synchronizer flops left out: [dict size $synchronizer]"
puts "spare flops left out: $spare_flops"
puts "spare flops used, held to the chain rule: $used_spare_flops"

if {[llength $misses]} {
    puts "FLOORPLAN CHECK FAIL: [llength $misses] of $checked checks and more"
    foreach miss [lrange $misses 0 39] { puts "  $miss" }
    exit 1
}
puts "FLOORPLAN CHECK PASS: $checked checks"
