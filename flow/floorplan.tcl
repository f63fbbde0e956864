source $::env(FLOW_DIR)/setup.tcl

# outline: frozen once the RTL is, derived from the netlist until then
if {[file exists $::env(FLOW_DIR)/outline.tcl]} {
    source $::env(FLOW_DIR)/outline.tcl
} else {
    source $::env(FLOW_DIR)/derive_outline.tcl
    source $::env(RESULTS_DIR)/outline.tcl
}
initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# keep-out around each macro: eight rows, for the pin escape on M4 and the macro grid. Beyond it the read registers and
# about five hold buffers for each SRAM input need a band of 2 to 4 um at the placement density, which every channel leaves.
set macro_halo 2.16
source $::env(FLOW_DIR)/macros.tcl
tapcell -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) -distance 25 \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

source $::env(FLOW_DIR)/pdn.tcl
source $::env(FLOW_DIR)/pins.tcl

source $::env(FLOW_DIR)/gate.tcl
write_db $::env(OUTPUT_DB)
