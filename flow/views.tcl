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

# the port budgets count from these arrivals, which the check of the model's arcs needs
set file [open $::env(VIEW_ARRIVALS) w]
foreach clock {clk reg_clk} {
    puts $file "$clock [format %.2f [mean_clock_arrival $clock]]"
}
close $file
