foreach lef [list $::env(TECH_LEF) {*}$::env(SC_LEF) {*}$::env(MACRO_LEFS)] {
    read_lef $lef
}

# libraries: the slow corner while placing; from the clock tree on, both corners in both modes
set multi_scene [info exists ::env(FAST_LIB_FILES)]
set slow_libs [list {*}$::env(SLOW_LIB_FILES) {*}$::env(MACRO_LIBS)]
foreach lib $slow_libs {
    read_liberty $lib
}
if {$multi_scene} {
    set fast_libs [list {*}$::env(FAST_LIB_FILES) {*}$::env(MACRO_LIBS)]
    foreach lib $::env(FAST_LIB_FILES) {
        read_liberty $lib
    }
}

if {[info exists ::env(INPUT_DB)]} {
    read_db $::env(INPUT_DB)
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
} else {
    read_verilog $::env(INPUT_NETLIST)
    link_design $::env(DESIGN_NAME)
}

if {$multi_scene} {
    read_sdc -mode shift $::env(SHIFT_SDC_FILE)
    read_sdc -mode func $::env(SDC_FILE)
    foreach mode {func shift} {
        define_scene ${mode}_slow -mode $mode -liberty $slow_libs
        define_scene ${mode}_fast -mode $mode -liberty $fast_libs
    }
    set_mode func
} else {
    read_sdc $::env(SDC_FILE)
}

set_thread_count $::env(NUM_CORES)
set_dont_use [list {*}$::env(DONT_USE_CELLS) {*}$::env(SEQUENTIAL_OTHER_VT)]

# wire values of the kit; M8 and M9 carry only the grid, and the drop analysis needs them
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
