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

# the port budgets count from these arrivals, which the check of the model's arcs needs
set file [open $::env(VIEW_ARRIVALS) w]
foreach clock {clk reg_clk} {
    puts $file "$clock [format %.2f [mean_clock_arrival $clock]]"
}
close $file
