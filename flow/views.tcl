foreach lef [list $::env(TECH_LEF) {*}$::env(SC_LEF) {*}$::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [list {*}$::env(VIEW_LIBS) {*}$::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $::env(INPUT_DB)

# one corner a session, from an SDC without driving cells, so that the clock port's driver is not counted into
# every arc of the model
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(SPEF)
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(VIEW_CORNER) -cell_name $::env(DESIGN_NAME) $::env(VIEW_LIB)

if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
