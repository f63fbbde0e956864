read_db $::env(INPUT_DB)
if {[info exists ::env(FAULT)]} {
    source $::env(FAULT)
}

# tap, filler and decap cells have no function
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)

# a copy without the scan outputs, which the RTL ties low, for the equivalence check
foreach term [[ord::get_db_block] getBTerms] {
    if {[string match scan_out* [$term getName]]} { odb::dbBTerm_destroy $term }
}
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(FUNCTIONAL_NETLIST)
