source $::env(FLOW_DIR)/setup.tcl

global_placement -timing_driven -density $::env(PLACE_DENSITY)

source $::env(FLOW_DIR)/gate.tcl
write_db $::env(OUTPUT_DB)
