source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan.tcl
set block [ord::get_db_block]

# the tree is routed on M4 and above; estimates take M5's values, not the platform's far higher default
set_wire_rc -clock -layer M5

# SRAM clock gates: the gate on each macro clock pin leaves the clock net while the tree is built, or the builder
# gives the macros a tree of their own
set clock_net [[$block findBTerm clk] getNet]
set macro_gates {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set clock_pins [lmap term [$macro getITerms] {
        expr {[regexp {^[rw]?clk$} [[$term getMTerm] getName]] ? $term : [continue]}
    }]
    foreach clock_pin $clock_pins {
        set gate [[[$clock_pin getNet] getFirstOutput] getInst]
        if {![string match ICG* [[$gate getMaster] getName]] || [[$gate findITerm CLK] getNet] ne $clock_net} {
            error "[$macro getName]/[[$clock_pin getMTerm] getName] is not driven by a clock gate on clk"
        }
        # a port's own inputs: all of them for a one-port macro, those of its letter for a register file
        set port [[$clock_pin getMTerm] getName]
        set inputs {}
        foreach term [$macro getITerms] {
            set pin [[$term getMTerm] getName]
            if {![$term isInputSignal] || $pin eq $port || [regexp {^[rw]?clk$} $pin] || [$term getNet] eq "NULL"} continue
            if {[llength $clock_pins] > 1 && [string index $pin 0] ne [string index $port 0]} continue
            lappend inputs "[$macro getName]/$pin"
        }
        dict set macro_gates [$gate getName] [list $macro $clock_pin $inputs]
    }
}
if {[dict size $macro_gates] != 8} {
    error "[dict size $macro_gates] SRAM clock gates, not one for each of the eight macro clock pins"
}
dict for {gate_name gate_data} $macro_gates {
    [[$block findInst $gate_name] findITerm CLK] disconnect
}

# LVT buffers, bounded skew: the builder would otherwise spend skew on the data paths
set clock_buffers [lmap size {4 6f 8 12f 16f} { string cat BUFx $size _ASAP7_75t_L }]
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx24_ASAP7_75t_L \
    -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW)

# Each gate is sized up to drive its macro's clock pin alone and placed beside that pin. It then taps the tree on the
# path from the root to its wrapper's read strobe, at the deepest net where hold into the port's inputs at the fast
# corner needs no repair (the macro views ask 50 ps of hold at every input). Each level up moves the macro's clock
# earlier, and takes as much from the setup of the port's inputs and of the gate's enable, so a gate goes no higher
# than those allow.
set db [ord::get_db]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set taps [open $::env(REPORTS_DIR)/sram_clock_taps.txt w]
puts $taps [format "%-28s %-22s %5s %8s %9s %9s %9s %9s %9s" gate tap level buffered macro_ps drivers_ps hold_ps setup_ps enable_ps]

# A gate farther than SRAM_TAP_REACH from its tap's driver takes the clock through a buffer halfway, since a bare wire
# from the root to a macro's edge slews the gate's clock pin past the 60 ps limit at typical.
proc connect_tap {gate_name candidate} {
    global block micron
    set gate [$block findInst $gate_name]
    set buffer [$block findInst [buffer_name $gate_name]_clock_buffer]
    set term [$gate findITerm CLK]
    $term disconnect
    [$buffer findITerm A] disconnect
    set driver [$candidate getFirstOutput]
    lassign [$gate getLocation] gate_x gate_y
    if {$driver eq "NULL"} {
        set box [[$block findBTerm clk] getBBox]
        set tap_x [$box xCenter]
        set tap_y [$box yCenter]
    } else {
        lassign [[$driver getInst] getLocation] tap_x tap_y
    }
    if {abs($tap_x - $gate_x) + abs($tap_y - $gate_y) <= $::env(SRAM_TAP_REACH) * $micron} {
        $term connect $candidate
        return 0
    }
    $buffer setLocation [expr {($tap_x + $gate_x) / 2}] [expr {($tap_y + $gate_y) / 2}]
    [$buffer findITerm A] connect $candidate
    $term connect [$block findNet [buffer_name $gate_name]_clock]
    return 1
}

# u_dict0.u_macro_gate.u_icg gives u_dict0_u_macro_gate
proc buffer_name {gate_name} {
    join [lrange [split $gate_name .] 0 1] _
}

# one trial: the gate on a tap, and what that gives; the gate is left off the clock again
proc try_tap {gate_name clock_pin_name drivers inputs candidate level} {
    global block taps
    set buffered [connect_tap $gate_name $candidate]
    estimate_parasitics -placement
    set macro_arrival [get_property [get_pins $clock_pin_name] arrival_max_rise]
    set driver_arrival [tcl::mathfunc::min {*}[lmap pin $drivers { get_property $pin arrival_max_rise }]]
    set hold [tcl::mathfunc::min {*}[lmap pin $inputs { get_property [get_pins $pin] slack_min }]]
    set setup [tcl::mathfunc::min {*}[lmap pin $inputs { get_property [get_pins $pin] slack_max }]]
    set enable [get_property [get_pins $gate_name/ENA] slack_max]
    puts $taps [format "%-28s %-22s %5s %8s %9.1f %9.1f %9.1f %9.1f %9.1f" \
        [join [lrange [split $gate_name .] 0 1] .] [$candidate getName] $level [expr {$buffered ? "yes" : "no"}] \
        $macro_arrival $driver_arrival $hold $setup $enable]
    [[$block findInst $gate_name] findITerm CLK] disconnect
    list $hold [expr {min($setup, $enable)}]
}

# arrival at a tree buffer's output
proc tap_arrival {net} {
    set driver [$net getFirstOutput]
    get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise
}

set chosen {}
dict for {gate_name gate_data} $macro_gates {
    lassign $gate_data macro clock_pin inputs
    set gate [$block findInst $gate_name]
    set wrapper [lindex [split $gate_name .] 0]
    set clock_pin_name "[$macro getName]/[[$clock_pin getMTerm] getName]"

    # the gate beside the pin, outside the macro's halo
    $gate swapMaster [$db findMaster $::env(SRAM_GATE_CELL)]
    lassign [$clock_pin getAvgXY] found pin_x pin_y
    if {!$found} {
        error "$clock_pin_name has no shape"
    }
    set macro_box [$macro getBBox]
    set y [expr {$pin_y - $pin_y % round(0.27 * $micron)}]
    if {$pin_x < [$macro_box xCenter]} {
        set x [expr {[$macro_box xMin] - round(4.0 * $micron)}]
    } else {
        set x [expr {[$macro_box xMax] + round(2.5 * $micron)}]
    }
    $gate setLocation $x $y
    set buffer [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] [buffer_name $gate_name]_clock_buffer]
    $buffer setPlacementStatus PLACED
    set tap_net [odb::dbNet_create $block [buffer_name $gate_name]_clock]
    $tap_net setSigType CLOCK
    [$buffer findITerm Y] connect $tap_net
    global_connect

    # the registers that launch into the port's inputs
    set drivers {}
    foreach pin [get_fanin -to [get_pins $inputs] -flat -startpoints_only] {
        if {[get_property $pin is_register_clock]} {
            lappend drivers $pin
        }
    }
    if {![llength $drivers]} {
        error "no register drives the inputs of $clock_pin_name"
    }

    # candidate taps from the read strobe's leaf up to the root
    set strobe [$block findInst "$wrapper.read_q\$_DFF_P_"]
    if {$strobe eq "NULL"} {
        error "no read strobe register in $wrapper"
    }
    set leaf_buffer [[[[$strobe findITerm CLK] getNet] getFirstOutput] getInst]
    set net [[$leaf_buffer findITerm A] getNet]
    set clock_net [[$block findBTerm clk] getNet]
    set candidates {}
    while {$net ne $clock_net} {
        lappend candidates $net
        set driver [[$net getFirstOutput] getInst]
        set net [[$driver findITerm A] getNet]
    }
    lappend candidates $clock_net

    # climb while hold needs repair and setup allows
    set level 0
    set taken {}
    set blocked {}
    foreach candidate $candidates {
        lassign [try_tap $gate_name $clock_pin_name $drivers $inputs $candidate $level] hold setup
        if {$setup < $::env(SRAM_SETUP_MARGIN) && [llength $taken]} {
            set blocked $candidate
            break
        }
        set taken [list $candidate $level $hold]
        if {$hold >= $::env(HOLD_MARGIN)} break
        incr level
    }

    # Levels of the tree lie 30 to 70 ps apart. Where the next level breaks setup and this one still needs hold
    # repair, the tree's other nets near the macro whose arrival lies between the two are tried, latest first.
    lassign $taken candidate level hold
    if {$hold < $::env(HOLD_MARGIN) && $blocked ne "" && $blocked ne $clock_net} {
        set late [tap_arrival $candidate]
        set early [tap_arrival $blocked]
        set between {}
        foreach net [$block getNets] {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
            lassign [[$driver getInst] getLocation] driver_x driver_y
            if {abs($driver_x - $x) + abs($driver_y - $y) > $::env(SRAM_TAP_REACH) * $micron} continue
            set arrival [tap_arrival $net]
            if {$arrival > $early && $arrival < $late} {
                lappend between [list $net $arrival]
            }
        }
        set between_level "$level+"
        foreach item [lsort -real -decreasing -index 1 $between] {
            set net [lindex $item 0]
            lassign [try_tap $gate_name $clock_pin_name $drivers $inputs $net $between_level] trial_hold trial_setup
            if {$trial_setup < $::env(SRAM_SETUP_MARGIN) || $trial_hold <= $hold} continue
            lassign [list $net $between_level $trial_hold] candidate level hold
            if {$hold >= $::env(HOLD_MARGIN)} break
        }
    }
    set buffered [connect_tap $gate_name $candidate]
    if {!$buffered} {
        odb::dbInst_destroy [$block findInst [buffer_name $gate_name]_clock_buffer]
        odb::dbNet_destroy [$block findNet [buffer_name $gate_name]_clock]
    }
    dict set chosen $gate_name [list $candidate $level $drivers $inputs $clock_pin_name]
    puts "$gate_name: clock from [$candidate getName], level $level above the read strobe's branch[expr {$buffered ? ", through a buffer" : ""}]"
}

# each gate again with all taps in place, since a later gate on the same net slows the earlier ones
estimate_parasitics -placement
dict for {gate_name choice} $chosen {
    lassign $choice candidate level drivers inputs clock_pin_name
    set hold [tcl::mathfunc::min {*}[lmap pin $inputs { get_property [get_pins $pin] slack_min }]]
    set setup [tcl::mathfunc::min {*}[lmap pin $inputs { get_property [get_pins $pin] slack_max }]]
    set enable [get_property [get_pins $gate_name/ENA] slack_max]
    set macro_arrival [get_property [get_pins $clock_pin_name] arrival_max_rise]
    set driver_arrival [tcl::mathfunc::min {*}[lmap pin $drivers { get_property $pin arrival_max_rise }]]
    puts $taps [format "%-28s %-22s %5s %8s %9.1f %9.1f %9.1f %9.1f %9.1f" \
        [join [lrange [split $gate_name .] 0 1] .] [$candidate getName] final - $macro_arrival $driver_arrival $hold $setup $enable]
}
close $taps

source $::env(FLOW_DIR)/scan_reorder.tcl
detailed_placement

estimate_parasitics -placement
report_clock_skew
report_clock_skew -hold
report_clock_min_period

source $::env(FLOW_DIR)/gate.tcl
write_db $::env(OUTPUT_DB)
