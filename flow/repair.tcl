source $::env(FLOW_DIR)/setup.tcl
estimate_parasitics -placement

# a buffer at every port; scan_en and test_mode, constant in the functional mode, get theirs with their trees
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER_CELL)
repair_design -case_ports

repair_timing -setup

source $::env(FLOW_DIR)/gate.tcl
write_db $::env(OUTPUT_DB)
