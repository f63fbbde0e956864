set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan.tcl
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set record [open $::env(ECO_RECORD) w]

# the base's routed parasitics, for the choice of the clock leaf
foreach scene {func_slow func_fast shift_slow shift_fast} {
    read_spef -corner $scene $::env(SPEF)
}

# names in the change file carry plain brackets, the database's escaped ones
proc find_inst {name} {
    global block
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} { set inst [$block findInst $name] }
    if {$inst eq "NULL"} { error "eco: no cell $name" }
    return $inst
}
proc find_term {pin} {
    set slash [string last / $pin]
    set inst [find_inst [string range $pin 0 [expr {$slash - 1}]]]
    set term [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$term eq "NULL"} { error "eco: no pin $pin" }
    return $term
}
proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
proc um {value} {
    global micron
    format %.1f [expr {$value / $micron}]
}

# the change
set signals {}
set cells {}
set masters {}
set inputs {}
set loads {}
set tied {}
set file [open $::env(ECO_CHANGE)]
while {[gets $file line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    set fields [split $line "\t"]
    switch [lindex $fields 0] {
        signal {
            lassign $fields - name pin polarity
            dict set signals $name [list [find_term $pin] [expr {$polarity eq "-" ? -1 : 1}]]
        }
        cell - register {
            lassign $fields kind name master connections patched
            lappend cells $name
            dict set masters $name ${master}_ASAP7_75t_L
            dict set inputs $name [lmap pair $connections { split $pair = }]
            if {$kind eq "register"} {
                set register $name
                set patched_name $patched
            }
        }
        load {
            lassign $fields - pin name
            lappend loads [list [find_term $pin] $name]
        }
        tie {
            dict set tied [[find_inst [lindex $fields 1]] getName] 1
        }
        default { error "eco: unread line: $line" }
    }
}
close $file

# each base signal and every net of its buffer tree with the same polarity: up to the tree's root, then down
proc buffer_like {inst} { regexp {^(BUF|INV|HB)} [[$inst getMaster] getName] }
proc inverting {inst} { string match INV* [[$inst getMaster] getName] }
proc tree_nets {net sign} {
    global tied
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || [$driver getTypeName] eq "dbBTerm"} break
        set inst [$driver getInst]
        if {![buffer_like $inst] || [dict exists $tied [$inst getName]]} break
        if {[inverting $inst]} { set sign [expr {-$sign}] }
        set net [[$inst findITerm A] getNet]
    }
    set found {}
    set pending [list $net 1]
    while {[llength $pending]} {
        set pending [lassign $pending current parity]
        if {$parity == $sign} { lappend found $current }
        foreach term [$current getITerms] {
            set inst [$term getInst]
            if {![$term isInputSignal] || ![buffer_like $inst] || [dict exists $tied [$inst getName]]} continue
            if {[string match spare_* [$inst getName]]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL"} continue
            lappend pending $output [expr {[inverting $inst] ? -$parity : $parity}]
        }
    }
    return $found
}
set points {}
dict for {name item} $signals {
    lassign $item term sign
    set nets [tree_nets [$term getNet] $sign]
    if {![llength $nets]} { error "eco: no net carries $name" }
    set list {}
    foreach net $nets {
        foreach other [$net getITerms] {
            if {![dict exists $tied [[$other getInst] getName]]} { lappend list [list {*}[center [$other getInst]] $net] }
        }
        foreach port [$net getBTerms] {
            set box [$port getBBox]
            lappend list [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $net]
        }
    }
    dict set points $name $list
    puts $record "signal $name: [llength $nets] nets of its tree"
}

# nearest net of a base signal to a point, memoized by spare
proc nearest {name point key} {
    global points memo
    if {[dict exists $memo $name,$key]} { return [dict get $memo $name,$key] }
    set best ""
    foreach item [dict get $points $name] {
        set gap [distance $point $item]
        if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap [lindex $item 2]] }
    }
    dict set memo $name,$key $best
    return $best
}
set memo {}

# who reads each new net: cells of the change, and base pins
set users {}
foreach name $cells {
    foreach pair [dict get $inputs $name] {
        lassign $pair pin source
        if {[lsearch -exact $cells $source] >= 0} { dict lappend users $source $name }
    }
}
set base_loads {}
foreach pair $loads {
    lassign $pair term source
    dict lappend base_loads $source [center [$term getInst]]
}

# free spares by master
set spares {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set output [$inst findITerm [expr {[string match SDF* [[$inst getMaster] getName]] ? "QN" : "Y"}]]
    if {$output eq "NULL" || [$output getNet] ne "NULL"} continue
    dict lappend spares [[$inst getMaster] getName] $inst
}

# cost of a cell on a spare: the distances to the pins that it joins, where they are known
proc cost {name spare} {
    global inputs users base_loads chosen signals
    set point [center $spare]
    set terms 0
    set total 0
    foreach pair [dict get $inputs $name] {
        lassign $pair pin source
        if {[dict exists $signals $source]} {
            set gap [lindex [nearest $source $point $spare] 0]
        } elseif {[dict exists $chosen $source]} {
            set gap [distance $point [center [dict get $chosen $source]]]
        } else continue
        incr terms
        incr total $gap
    }
    if {[dict exists $users $name]} {
        foreach user [dict get $users $name] {
            if {![dict exists $chosen $user]} continue
            incr terms
            incr total [distance $point [center [dict get $chosen $user]]]
        }
    }
    if {[dict exists $base_loads $name]} {
        foreach place [dict get $base_loads $name] {
            incr terms
            incr total [distance $point $place]
        }
    }
    list $terms $total
}

# spares by distance: each cell in turn takes the free spare nearest to what it joins, until no choice changes;
# the new nets join spares to one another, so a choice moves the next
set chosen {}
for {set pass 1} {$pass <= 20} {incr pass} {
    set changes 0
    foreach name $cells {
        set taken [dict values $chosen]
        set current [expr {[dict exists $chosen $name] ? [dict get $chosen $name] : ""}]
        set best ""
        foreach spare [dict get $spares [dict get $masters $name]] {
            if {$spare ne $current && [lsearch -exact $taken $spare] >= 0} continue
            lassign [cost $name $spare] terms total
            if {$terms == 0} continue
            if {$best eq "" || $total < $best_total} {
                set best $spare
                set best_total $total
            }
        }
        if {$best eq "" || $best eq $current} continue
        dict set chosen $name $best
        incr changes
    }
    puts "eco: spare choice, pass $pass, $changes changes"
    if {$changes == 0} break
}
if {$changes} { error "eco: the choice of spares did not settle" }
foreach name $cells {
    if {![dict exists $chosen $name]} { error "eco: no spare for $name" }
}

# one cell at a time can leave two cells of one master each on the other's best spare: they swap where that
# shortens the sum of all distances
proc total_cost {} {
    global cells chosen
    set total 0
    foreach name $cells { incr total [lindex [cost $name [dict get $chosen $name]] 1] }
    return $total
}
set swaps 0
set improved 1
while {$improved} {
    set improved 0
    foreach first $cells {
        foreach second $cells {
            if {$first >= $second || [dict get $masters $first] ne [dict get $masters $second]} continue
            set before [total_cost]
            set spare [dict get $chosen $first]
            dict set chosen $first [dict get $chosen $second]
            dict set chosen $second $spare
            if {[total_cost] < $before} {
                incr swaps
                set improved 1
            } else {
                dict set chosen $second [dict get $chosen $first]
                dict set chosen $first $spare
            }
        }
    }
}
puts "eco: spare choice, $swaps swaps"

# each base input on the nearest net of its tree
set connections {}
foreach name $cells {
    set spare [dict get $chosen $name]
    foreach pair [dict get $inputs $name] {
        lassign $pair pin source
        if {[dict exists $signals $source]} {
            lassign [nearest $source [center $spare] $spare] gap net
            dict set connections $name $pin $net
        }
    }
}

# the edits; spares and their tie nets are dont_touch, so that repair left them alone
proc touch {inst} { $inst setDoNotTouch 0 }
set touched {}
proc mark {net} {
    global touched
    if {$net ne "NULL"} { dict set touched [$net getName] 1 }
}
set held_nets {}
proc release {net} {
    global held_nets
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend held_nets $net
    }
}
proc rewire {term net} {
    set old [$term getNet]
    if {$old ne "NULL"} {
        mark $old
        release $old
        $term disconnect
    }
    release $net
    $term connect $net
    mark $net
}
set new_nets {}
foreach name $cells {
    set net [odb::dbNet_create $block eco_$name]
    if {$net eq "NULL"} { error "eco: net eco_$name exists" }
    dict set new_nets $name $net
}
foreach name $cells {
    set spare [dict get $chosen $name]
    touch $spare
    set output [expr {$name eq $register ? "QN" : "Y"}]
    [$spare findITerm $output] connect [dict get $new_nets $name]
    foreach pair [dict get $inputs $name] {
        lassign $pair pin source
        if {[dict exists $connections $name $pin]} {
            rewire [$spare findITerm $pin] [dict get $connections $name $pin]
        } else {
            rewire [$spare findITerm $pin] [dict get $new_nets $source]
        }
    }
}
foreach pair $loads {
    lassign $pair term source
    rewire $term [dict get $new_nets $source]
}

# the replaced base cell: inputs on the nearest spare group's tie-low net, output open
foreach name [dict keys $tied] {
    set inst [$block findInst $name]
    set best ""
    foreach tie [$block getInsts] {
        if {![string match spare_*_tielo [$tie getName]]} continue
        set gap [distance [center $inst] [center $tie]]
        if {$best eq "" || $gap < $best_gap} {
            set best $tie
            set best_gap $gap
        }
    }
    set low [[$best findITerm L] getNet]
    foreach term [$inst getITerms] {
        if {[$term isInputSignal]} {
            rewire $term $low
        } elseif {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            set net [$term getNet]
            mark $net
            $term disconnect
            if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
                if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
                odb::dbNet_destroy $net
            }
        }
    }
    puts $record "tied: $name, inputs on [$low getName] ([um $best_gap] um), output open"
}

# the spares, with the distance to the farthest pin that each joins
puts $record "spares used"
foreach name $cells {
    set spare [dict get $chosen $name]
    set farthest 0
    set sum 0
    set count 0
    foreach term [$spare getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$term getMTerm] getName] in {CLK SI}} continue
        set near ""
        foreach other [$net getITerms] {
            if {[$other getInst] eq $spare} continue
            set gap [distance [center $spare] [center [$other getInst]]]
            if {[$term isInputSignal]} {
                if {$near eq "" || $gap < $near} { set near $gap }
            } else {
                set farthest [expr {max($farthest, $gap)}]
                incr sum $gap
                incr count
            }
        }
        if {$near ne ""} {
            set farthest [expr {max($farthest, $near)}]
            incr sum $near
            incr count
        }
    }
    puts $record [format "  %-14s %-22s %-10s at %6s %6s  farthest pin %5s um, mean %5s um" $name [$spare getName] \
        [string map {_ASAP7_75t_L ""} [[$spare getMaster] getName]] {*}[lmap value [center $spare] { um $value }] \
        [um $farthest] [um [expr {$count ? $sum / $count : 0}]]]
}
foreach name $cells {
    foreach pair [dict get $inputs $name] {
        lassign $pair pin source
        if {[dict exists $connections $name $pin]} {
            puts $record "  $name/$pin on [[dict get $connections $name $pin] getName] ($source)"
        }
    }
}

# clock leaf of the new flop: leaves of clk that no clock gate feeds and on which a scan chain passes between two
# flops, tried nearest first, each timed with the flop on it
proc ungated {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return 0 }
        if {[$driver getTypeName] eq "dbBTerm"} { return [expr {[$driver getName] eq "clk"}] }
        set inst [$driver getInst]
        if {![buffer_like $inst]} { return 0 }
        set net [[$inst findITerm A] getNet]
    }
    return 0
}
set flop [dict get $chosen $register]
set order {}
set file [open $::env(SCAN_CHAINS)]
while {[gets $file line] >= 0} {
    # split, not read as a list, which would strip the backslashes of the names
    lassign [split $line " "] chain name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco: no flop $name of the scan chains" }
    lappend order [list $chain $inst]
}
close $file
set pairs {}
for {set index 1} {$index < [llength $order]} {incr index} {
    lassign [lindex $order [expr {$index - 1}]] chain first
    lassign [lindex $order $index] next second
    if {$chain != $next} continue
    set leaf [[$first findITerm CLK] getNet]
    if {$leaf ne [[$second findITerm CLK] getNet] || [[$second findITerm SI] getNet] ne [[$first findITerm QN] getNet]} continue
    set detour [expr {[distance [center $first] [center $flop]] + [distance [center $flop] [center $second]] \
        - [distance [center $first] [center $second]]}]
    set key [$leaf getName]
    if {![dict exists $pairs $key] || $detour < [lindex [dict get $pairs $key] 0]} {
        dict set pairs $key [list $detour $first $second $chain]
    }
}
set leaves {}
dict for {key pair} $pairs {
    set net [$block findNet $key]
    if {![ungated $net]} continue
    lappend leaves [list $key {*}$pair]
}
set leaves [lrange [lsort -integer -index 1 $leaves] 0 7]
if {![llength $leaves]} { error "eco: no ungated leaf of clk with a chain near [$flop getName]" }

proc worst {scene delay args} {
    with_output_to_variable report {report_checks -scenes $scene -path_delay $delay -format slack_only {*}$args}
    set worst ""
    foreach line [split $report "\n"] {
        if {[regexp {^\S+\s+(-?[0-9]+\.[0-9]+)\s*$} $line -> slack] && ($worst eq "" || $slack < $worst)} { set worst $slack }
    }
    if {$worst eq ""} { return 9999 }
    return $worst
}

# clock arrival at a flop at FF, as the launch edge of its worst hold path
proc arrival {inst} {
    set name [string map {\\ ""} [$inst getName]]
    with_output_to_variable report {report_checks -from [get_cells [$inst getName]] -scenes func_fast -path_delay min \
        -format full_clock_expanded}
    foreach line [split $report "\n"] {
        if {[regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+\S\s+(\S+)/CLK\s} $line -> value pin] && $pin eq $name} { return $value }
    }
    return ""
}
set partners {}
foreach name {u_reg_backend.irq$_SDFF_PP0_ u_reg_backend.cross_rdata[15]$_SDFF_PP0_ u_reg_backend.command_wdata_q[31]$_DFF_P_
    u_reg_backend.command_wdata_q[24]$_DFF_P_ u_reg_backend.command_wdata_q[15]$_DFF_P_ u_reg_backend.irq_enable_q[0]$_SDFFE_PP0P_} {
    set inst [find_inst $name]
    lappend partners [list [string map {u_reg_backend. "" $_SDFF_PP0_ "" $_DFF_P_ "" $_SDFFE_PP0P_ ""} $name] [arrival $inst]]
}
puts $record "clock arrival at FF of the registers that the flop exchanges data with (ps)"
foreach partner $partners { puts $record [format "  %-22s %7s" {*}$partner] }

set clock_term [$flop findITerm CLK]
set tie_clock [$clock_term getNet]
mark $tie_clock
$clock_term disconnect
set flop_name [$flop getName]
puts $record "leaf                 to leaf  detour  arrival  hold in  hold out  setup in  setup out (ps at FF, hold; SS, setup)"
set best ""
foreach leaf $leaves {
    lassign $leaf key detour first second chain
    set net [$block findNet $key]
    $clock_term connect $net
    set hold_in [worst func_fast min -to [get_cells $flop_name]]
    set hold_out [worst func_fast min -from [get_cells $flop_name]]
    set setup_in [worst func_slow max -to [get_cells $flop_name]]
    set setup_out [worst func_slow max -from [get_cells $flop_name]]
    set time [arrival $flop]
    $clock_term disconnect
    set gap ""
    foreach term [$net getITerms] {
        set there [distance [center $flop] [center [$term getInst]]]
        if {$gap eq "" || $there < $gap} { set gap $there }
    }
    puts $record [format "  %-18s %6s %7s %8s %8s %9s %9s %10s" $key [um $gap] [um $detour] $time $hold_in $hold_out $setup_in $setup_out]
    set hold [expr {min($hold_in, $hold_out)}]
    if {min($setup_in, $setup_out) < 100} continue
    if {$best eq "" || $hold > $best_hold + 1 || (abs($hold - $best_hold) <= 1 && $detour < [lindex $best 1])} {
        set best $leaf
        set best_hold $hold
    }
}
if {$best eq ""} { error "eco: no leaf leaves the flop 100 ps of setup" }
lassign $best key detour first second chain
set leaf_net [$block findNet $key]
$clock_term connect $leaf_net
mark $leaf_net
puts $record "chosen: $key, the most hold at FF into and out of the flop with at least 100 ps of setup at SS"

# scan: the flop joins its chain between two flops of its leaf
set link [[$second findITerm SI] getNet]
rewire [$flop findITerm SI] $link
rewire [$second findITerm SI] [dict get $new_nets $register]
puts $record "scan: chain $chain, [$first getName] -> [$flop getName] -> [$second getName]"
foreach scene {func_fast shift_fast shift_slow} {
    set delay [expr {[string match *fast $scene] ? "min" : "max"}]
    puts $record "  $scene $delay: into the flop [worst $scene $delay -to [get_cells $flop_name]], out of it [worst $scene $delay -from [get_cells $flop_name]]"
}
set out [open $::env(ECO_SCAN_CHAINS) w]
foreach entry $order {
    lassign $entry chain_index inst
    puts $out "$chain_index [$inst getName]"
    if {$inst eq $first} { puts $out "$chain_index [$flop getName]" }
}
close $out

# used spares and the tie nets are held again, the flop excepted, as the base leaves flops free
foreach name $cells {
    if {$name ne $register} { [dict get $chosen $name] setDoNotTouch 1 }
}
foreach net $held_nets {
    $net setDoNotTouch 1
}

foreach name [dict keys $touched] {
    if {[$block findNet $name] eq "NULL"} { dict unset touched $name }
}
set out [open $::env(ECO_NETS) w]
puts $out [join [lsort [dict keys $touched]] "\n"]
close $out
puts $record "touched nets: [dict size $touched]"
close $record

write_db $::env(OUTPUT_DB)
set out [open $::env(ECO_REGISTERS) w]
puts $out "[$flop getName] $patched_name"
close $out

# the proof's copy: the flop under the patched register's name, and no scan outputs, which the RTL ties low
$flop rename $patched_name
foreach term [$block getBTerms] {
    if {[string match scan_out* [$term getName]]} { odb::dbBTerm_destroy $term }
}
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(ECO_PROOF_NETLIST)
