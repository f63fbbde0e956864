foreach lef [list $::env(TECH_LEF) {*}$::env(SC_LEF) {*}$::env(MACRO_LEFS)] {
    read_lef $lef
}
read_db $::env(INPUT_DB)

if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
    exit
}

foreach lib [list {*}$::env(VIEW_LIBS) {*}$::env(MACRO_LIBS)] {
    read_liberty $lib
}

# one corner a session, from an SDC without driving cells, so that the clock port's driver is not counted into
# every arc of the model
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(SPEF)
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(VIEW_CORNER) -cell_name $::env(DESIGN_NAME) $::env(VIEW_LIB)

# derates of the constraints, the smallest early and the largest late factor of cells and nets
set derate {early 1.0 late 1.0}
set file [open $::env(VIEW_SDC)]
foreach line [split [read $file] \n] {
    if {[regexp {^set_timing_derate\s+-(early|late)\s+([0-9.]+)\s+-(cell|net)_delay\s*$} $line -> side value]} {
        set pick [expr {$side eq "early" ? "min" : "max"}]
        dict set derate $side [tcl::mathfunc::$pick [dict get $derate $side] $value]
    }
}
close $file

# The model writer keeps the derates in the input checks but leaves them off the clock-to-output arcs and the clock
# tree paths, which then read 5% fast against the block. Those tables are scaled here, the early arcs (sdf_cond) and
# min_clock_tree_path by the early factor, the others by the late one. No port path passes through an SRAM, whose
# cells carry a larger derate.
proc scale_row {line factor} {
    regsub -all {(-?[0-9]+(\.[0-9]+)?)} $line {[format %.2f [expr {\1 * $factor}]]} line
    return [subst -novariables -nobackslashes $line]
}
set file [open $::env(VIEW_LIB)]
set lines [split [read $file] \n]
close $file
set scaled {}
set factor ""
set kind ""
set early 0
foreach line $lines {
    if {[regexp {^\s*timing\(\)\s*\{} $line]} {
        set kind ""
        set early 0
    }
    regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> kind
    if {[regexp {^\s*sdf_cond\s*:} $line]} {
        set early 1
    }
    if {[regexp {^  comment : "";$} $line]} {
        set line "  comment : \"delays and clock tree paths carry the block's derates, [dict get $derate early] early and [dict get $derate late] late\";"
    } elseif {[regexp {^\s*cell_(rise|fall)\(} $line]} {
        switch $kind {
            rising_edge - falling_edge { set factor [dict get $derate [expr {$early ? "early" : "late"}]] }
            min_clock_tree_path { set factor [dict get $derate early] }
            max_clock_tree_path { set factor [dict get $derate late] }
            default { set factor "" }
        }
    } elseif {$factor ne "" && [regexp {^\s*\}} $line]} {
        set factor ""
    } elseif {$factor ne "" && [regexp {^\s*(values\()?"} $line]} {
        set line [scale_row $line $factor]
    }
    lappend scaled $line
}
set file [open $::env(VIEW_LIB) w]
puts -nonewline $file [join $scaled \n]
close $file

# clock arrivals for the port check: the mean at the registers, and the means of their early and of their late
# arrivals at transitions of 0 to 40 ps on the clock pin; clock gates are no sinks, as for the mean
proc register_arrivals {clock} {
    set count 0
    set early 0.0
    set late 0.0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set outputs [get_pins -of_objects [$pin instance] -filter "direction == output"]
        if {1 in [lmap output $outputs { sta::is_clock $output }]} continue
        incr count
        set early [expr {$early + [get_property $pin arrival_min_rise]}]
        set late [expr {$late + [get_property $pin arrival_max_rise]}]
    }
    return [list [expr {$early / $count}] [expr {$late / $count}]]
}

set clocks {clk reg_clk}
set file [open $::env(VIEW_ARRIVALS) w]
foreach clock $clocks {
    puts $file [format "mean %s %.2f" $clock [mean_clock_arrival $clock]]
}
foreach transition {0 10 20 30 40} {
    set_input_transition $transition [get_ports $clocks]
    foreach clock $clocks {
        puts $file [format "clock %s %g %.2f %.2f" $clock $transition {*}[register_arrivals $clock]]
    }
}

# The routed run drives every input with the constraints' driving cell, which these views leave out. The check
# compares the model with the routed design under the same drivers, so their delay and transition at each data
# input, and the transition and register arrivals behind them at each clock pin, are written too.
proc load_arrivals {port} {
    set loads [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"]
    set early [lmap pin $loads { list [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall] }]
    set late [lmap pin $loads { list [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall] }]
    return [list [tcl::mathfunc::min {*}[concat {*}$early]] [tcl::mathfunc::max {*}[concat {*}$late]]]
}
set file_sdc [open $::env(SDC_FILE)]
regexp -line {^set_driving_cell\s+(-lib_cell\s+\S+\s+-pin\s+\S+)} [read $file_sdc] -> driver
close $file_sdc
set_input_transition 0 [get_ports $clocks]
set inputs {}
foreach port [all_inputs -no_clocks] {
    lassign [load_arrivals $port] early late
    # resets and scan inputs have no early arrival
    if {[string is double -strict $early] && abs($early) < 1e6 && abs($late) < 1e6} {
        lappend inputs $port $early $late
    }
}
set_driving_cell {*}$driver [all_inputs -no_clocks]
foreach {port early late} $inputs {
    lassign [load_arrivals $port] driven_early driven_late
    set slew_early [expr {min([get_property $port slew_min_rise], [get_property $port slew_min_fall])}]
    set slew_late [expr {max([get_property $port slew_max_rise], [get_property $port slew_max_fall])}]
    puts $file [format "input %s %.2f %.2f %.2f %.2f" [get_full_name $port] [expr {$driven_early - $early}] \
        [expr {$driven_late - $late}] $slew_early $slew_late]
}
set_driving_cell {*}$driver [get_ports $clocks]
foreach clock $clocks {
    set port [get_ports $clock]
    puts $file [format "driven %s %.2f %.2f %.2f %.2f" $clock [get_property $port slew_min_rise] \
        [get_property $port slew_max_rise] {*}[register_arrivals $clock]]
}
close $file
