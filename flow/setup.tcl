foreach lef [list $::env(TECH_LEF) {*}$::env(SC_LEF) {*}$::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [list {*}$::env(SLOW_LIB_FILES) {*}$::env(MACRO_LIBS)] {
    read_liberty $lib
}

if {[info exists ::env(INPUT_DB)]} {
    read_db $::env(INPUT_DB)
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
} else {
    read_verilog $::env(INPUT_NETLIST)
    link_design $::env(DESIGN_NAME)
}

read_sdc $::env(SDC_FILE)

set_thread_count $::env(NUM_CORES)
set_dont_use [list {*}$::env(DONT_USE_CELLS) {*}$::env(SEQUENTIAL_OTHER_VT)]

# wire values of the kit; M8 and M9 carry only the grid, and the drop analysis needs them
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
