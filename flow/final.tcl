set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
set final [file rootname $::env(OUTPUT_DB)]

# fill: plain fillers of each Vt, whose only metal is the rails, so the finished routes stay clean
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set legal_placement 1
source $::env(FLOW_DIR)/gate.tcl
write_db $::env(OUTPUT_DB)
write_def $final.def
write_verilog $final.v
