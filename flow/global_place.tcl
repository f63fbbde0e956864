source $::env(FLOW_DIR)/setup.tcl

# Routability-driven, and aimed below the router's capacity: the tree, the repairs and the hold buffers come after
# this step and add about a tenth to the routes, and the dictionary reader packed at the density target alone filled
# more than detailed routing can take.
global_placement -timing_driven -routability_driven -routability_target_rc_metric $::env(PLACE_ROUTE_TARGET) \
    -density $::env(PLACE_DENSITY)

source $::env(FLOW_DIR)/gate.tcl
write_db $::env(OUTPUT_DB)
