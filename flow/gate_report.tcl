# clock gates: each gate's enable slack and how far its clock pin leads the sinks below it
set block [ord::get_db_block]
set file [open $::env(REPORTS_DIR)/clock_gates.txt w]
puts $file [format "%-64s %6s %9s %9s %8s %9s %9s" gate sinks gate_ps sinks_ps lead_ps setup_ps hold_ps]

proc gate_sinks {net} {
    set sinks {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set output [lindex [lmap pin [$inst getITerms] { expr {[$pin isOutputSignal] ? $pin : [continue]} }] 0]
            lappend sinks {*}[gate_sinks [$output getNet]]
        } else {
            lappend sinks "[$inst getName]/[[$term getMTerm] getName]"
        }
    }
    return $sinks
}

set gates 0
set worst_setup Inf
set worst_hold Inf
set worst_lead -Inf
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set gated [[$inst findITerm GCLK] getNet]
    set sinks [expr {$gated eq "NULL" ? {} : [gate_sinks $gated]}]
    if {![llength $sinks]} {
        error "clock gate $name drives no sink"
    }
    set gate_arrival [get_property [get_pins $name/CLK] arrival_max_rise]
    set total 0.0
    foreach sink $sinks {
        set total [expr {$total + [get_property [get_pins $sink] arrival_max_rise]}]
    }
    set sink_arrival [expr {$total / [llength $sinks]}]
    set lead [expr {$sink_arrival - $gate_arrival}]
    set setup [get_property [get_pins $name/ENA] slack_max]
    set hold [get_property [get_pins $name/ENA] slack_min]
    puts $file [format "%-64s %6d %9.1f %9.1f %8.1f %9.1f %9.1f" $name [llength $sinks] $gate_arrival $sink_arrival $lead $setup $hold]
    set worst_setup [expr {min($worst_setup, $setup)}]
    set worst_hold [expr {min($worst_hold, $hold)}]
    set worst_lead [expr {max($worst_lead, $lead)}]
    incr gates
}
puts $file [format "%d gates; worst enable setup %.1f ps, worst enable hold %.1f ps, largest lead %.1f ps" \
    $gates $worst_setup $worst_hold $worst_lead]
close $file
puts "clock gates: $gates, worst enable setup $worst_setup ps, hold $worst_hold ps, largest lead $worst_lead ps"
