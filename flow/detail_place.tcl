source $::env(FLOW_DIR)/setup.tcl

detailed_placement
optimize_mirroring
improve_placement
check_placement -verbose

estimate_parasitics -placement
source $::env(FLOW_DIR)/report.tcl

set legal_placement 1
source $::env(FLOW_DIR)/gate.tcl
write_db $::env(OUTPUT_DB)
write_def [file rootname $::env(OUTPUT_DB)].def
