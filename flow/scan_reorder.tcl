# scan chains again, now that the tree is built: each chain keeps its flops and ports, and visits the leaves of the
# tree one after the other, so that neighbours in a chain share their clock buffer
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set lockup_cell DLLx1_ASAP7_75t_L

# chains as stitched
set members {}
set file [open $::env(RESULTS_DIR)/scan_chains.txt]
while {[gets $file line] >= 0} {
    lassign $line chain name
    dict lappend members $chain [$block findInst $name]
}
close $file
if {[dict size $members] != 8} {
    error "scan_chains.txt holds [dict size $members] chains, not 8"
}

proc location {inst} {
    global micron
    set box [$inst getBBox]
    list [expr {[$box xCenter] / $micron}] [expr {[$box yCenter] / $micron}]
}
proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# the pins that hold each chain to its ports: the net into its first scan input, through the buffers that placement
# put there, and the input of the buffer at scan_out; cells between the old last flop and that buffer are dropped
# with the old links, since repair may have shared them with logic
proc port_net {chain} {
    set net [[[ord::get_db_block] findBTerm scan_in\[$chain\]] getNet]
    while {1} {
        set loads [lmap term [$net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
        if {[llength $loads] != 1} { error "scan_in\[$chain\] drives [llength $loads] pins" }
        set inst [[lindex $loads 0] getInst]
        if {[[[lindex $loads 0] getMTerm] getName] eq "SI"} { return $net }
        set net [[$inst findITerm Y] getNet]
    }
}
proc port_load {chain} {
    set port [[ord::get_db_block] findBTerm scan_out\[$chain\]]
    set driver [[$port getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        return [[$driver getInst] findITerm A]
    }
    return $port
}
set heads {}
set tails {}
dict for {chain flops} $members {
    dict set heads $chain [port_net $chain]
    dict set tails $chain [port_load $chain]
}

# old links off; buffers left without a load go with them
set loose {}
dict for {chain flops} $members {
    foreach inst $flops {
        set term [$inst findITerm SI]
        set net [$term getNet]
        $term disconnect
        if {$net ni [dict values $heads]} { lappend loose $net }
    }
    set tail [dict get $tails $chain]
    lappend loose [$tail getNet]
    $tail disconnect
}
set removed 0
while {[llength $loose]} {
    set net [lindex $loose 0]
    set loose [lrange $loose 1 end]
    if {[llength [$net getBTerms]] || [llength [lmap term [$net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]]} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
        set inst [$driver getInst]
        lappend loose [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        incr removed
    } elseif {$driver ne "NULL"} {
        $driver disconnect
    }
    odb::dbNet_destroy $net
}
puts "scan reorder: $removed buffers of the old links removed"

# flops of one leaf from the point where the chain enters it, each time to the nearest one left
proc leaf_order {flops from} {
    set left [lmap inst $flops { list $inst [location $inst] }]
    set result {}
    while {[llength $left]} {
        set best 0
        set shortest Inf
        set index 0
        foreach entry $left {
            set length [distance $from [lindex $entry 1]]
            if {$length < $shortest} { set shortest $length; set best $index }
            incr index
        }
        set from [lindex $left $best 1]
        lappend result [lindex $left $best 0]
        set left [lreplace $left $best $best]
    }
    return $result
}

# written aside and moved at the end, so that a failed run leaves the stitched list for the next one
set file [open $::env(RESULTS_DIR)/scan_chains.txt.new w]
set latches 0
dict for {chain flops} $members {
    # leaves by the net on their clock pins, ordered as the stitch ordered flops: north up the west half of the
    # chain's band, south down the east half
    set leaves {}
    foreach inst $flops {
        dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set places {}
    dict for {leaf insts} $leaves {
        set x 0.0
        set y 0.0
        foreach inst $insts {
            lassign [location $inst] ix iy
            set x [expr {$x + $ix}]
            set y [expr {$y + $iy}]
        }
        lappend places [list $leaf [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
    }
    set order {}
    set from [location [lindex $flops 0]]
    set groups {}
    foreach place [chain_order $places] {
        set group [leaf_order [dict get $leaves [lindex $place 0]] $from]
        set from [location [lindex $group end]]
        lappend groups $group
    }

    # no leaf ends on the first stage of a synchronizer, because the lock-up latch or the scan output after it
    # would be a second load on that stage outside the scan multiplexer; a leaf of that stage alone joins the next
    set checked {}
    set carry {}
    foreach group $groups {
        set group [concat $carry $group]
        set carry {}
        if {[first_stage [lindex $group end]]} {
            set plain [lindex [lmap inst $group { expr {[first_stage $inst] ? [continue] : $inst} }] end]
            if {$plain ne ""} {
                set index [lsearch -exact $group $plain]
                set group [concat [lreplace $group $index $index] [list $plain]]
            } elseif {$group ne [lindex $groups end]} {
                set carry $group
                continue
            }
        }
        lappend checked $group
    }
    set groups $checked
    if {[[dict get $tails $chain] getObjectType] eq "dbBTerm"} {
        set groups [lreplace $groups end end [with_chain_end [lindex $groups end]]]
    }

    # stitch; between leaves, a latch open while the clock is low holds the last flop of one leaf until the
    # falling edge, which gives the first flop of the next half a period of hold whatever the skew between them
    set previous [dict get $heads $chain]
    set count 0
    foreach group $groups {
        if {$count} {
            set launch [lindex $order end]
            set latch [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_cell] scan_lockup_${chain}_$count]
            [$latch findITerm D] connect $previous
            [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
            set previous [odb::dbNet_create $block scan_lockup_${chain}_${count}_q]
            [$latch findITerm Q] connect $previous
            $latch setLocation {*}[$launch getOrigin]
            $latch setPlacementStatus PLACED
            incr latches
        }
        foreach inst $group {
            [$inst findITerm SI] connect $previous
            set previous [net_of [$inst findITerm QN] [$inst getName]_scan]
            lappend order $inst
            puts $file "$chain [$inst getName]"
        }
        incr count
    }
    [dict get $tails $chain] connect $previous
    puts "chain $chain: [llength $order] flops on [llength $groups] leaves"
}
close $file
file rename -force $::env(RESULTS_DIR)/scan_chains.txt.new $::env(RESULTS_DIR)/scan_chains.txt
global_connect
puts "scan reorder: $latches lock-up latches"
