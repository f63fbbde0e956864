proc driver_of {net} {
    foreach term [$net getBTerms] {
        if {[$term getIoType] eq "INPUT"} { return $term }
    }
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return $term }
    }
    return NULL
}

# the input port that a pin hangs from, through buffers, inverters and clock gates; empty if logic comes first
proc source_port {term} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$term getNet]
        if {$net eq "NULL"} { return "" }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return "" }
        if {[$driver getTypeName] eq "dbBTerm"} { return [$driver getName] }
        set inst [$driver getInst]
        switch -glob [[$inst getMaster] getName] {
            ICG* { set term [$inst findITerm CLK] }
            BUF* - INV* - HB* - CKINV* { set term [$inst findITerm A] }
            default { return "" }
        }
    }
    return ""
}

# the flop that drives a pin through buffers and inverters alone, or NULL
proc source_flop {term} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$term getNet]
        if {$net eq "NULL"} { return NULL }
        set driver [driver_of $net]
        if {$driver eq "NULL" || [$driver getTypeName] eq "dbBTerm"} { return NULL }
        set inst [$driver getInst]
        switch -glob [[$inst getMaster] getName] {
            DFF* - SDF* { return $inst }
            BUF* - INV* - HB* { set term [$inst findITerm A] }
            default { return NULL }
        }
    }
    return NULL
}

# reset synchronizers: flops cleared from a port, and the plain flops that follow them in a row
proc reset_synchronizer_flops {block} {
    set members {}
    foreach inst [$block getInsts] {
        set clear [$inst findITerm RESETN]
        if {$clear ne "NULL" && [source_port $clear] ne ""} { dict set members [$inst getName] 1 }
    }
    set grown 1
    while {$grown} {
        set grown 0
        foreach inst [$block getInsts] {
            if {![string match DFFHQN* [[$inst getMaster] getName]] || [dict exists $members [$inst getName]]} continue
            set before [source_flop [$inst findITerm D]]
            if {$before ne "NULL" && [dict exists $members [$before getName]]} {
                dict set members [$inst getName] 1
                set grown 1
            }
        }
    }
    dict keys $members
}

# items {name x y} by y in strips of ten rows, alternating direction in x, upward or downward
proc snake {flops upward} {
    set strip 2.7
    set ordered [lsort -real -index 2 [expr {$upward ? "-increasing" : "-decreasing"}] $flops]
    set rows {}
    foreach flop $ordered {
        dict lappend rows [expr {int(floor([lindex $flop 2] / $strip))}] $flop
    }
    set result {}
    set eastward 1
    foreach row [dict keys $rows] {
        lappend result {*}[lsort -real -index 1 [expr {$eastward ? "-increasing" : "-decreasing"}] [dict get $rows $row]]
        set eastward [expr {!$eastward}]
    }
    return $result
}
proc chain_order {flops} {
    set by_x [lsort -real -index 1 $flops]
    set half [expr {[llength $by_x] / 2}]
    concat [snake [lrange $by_x 0 [expr {$half - 1}]] 1] [snake [lrange $by_x $half end] 0]
}

# a chain never ends on the first stage of a synchronizer, whose output would then leave the block
proc first_stage {inst} {
    set before [source_flop [$inst findITerm D]]
    expr {$before ne "NULL" && [source_port [$before findITerm CLK]] ne [source_port [$inst findITerm CLK]]}
}

# a chain's last flop drives scan_out, so it may be neither a first stage nor a flop whose output is already a port
proc chain_end {inst} {
    set net [[$inst findITerm QN] getNet]
    expr {![first_stage $inst] && ($net eq "NULL" || ![llength [$net getBTerms]])}
}
proc with_chain_end {flops} {
    for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
        if {[chain_end [lindex $flops $index]]} {
            return [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]
        }
    }
    error "no flop of the chain can drive its scan output"
}

proc net_of {term name} {
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $term connect $net
    }
    return $net
}
