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
