set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
set final [file rootname $::env(OUTPUT_DB)]

# the base's fill stays as it is, so no fill is placed again
check_placement -verbose

set legal_placement 1
source $::env(FLOW_DIR)/gate.tcl
write_db $::env(OUTPUT_DB)
write_def $final.def
write_verilog $final.v

# a copy for the equivalence check against the patched RTL, whose register matching goes by the synthesis's names:
# each used spare flop under its register's name, and no scan outputs, which the RTL ties low
set block [ord::get_db_block]
set file [open $::env(ECO_REGISTERS)]
while {[gets $file line] >= 0} {
    lassign [split $line " "] spare register
    [$block findInst $spare] rename $register
}
close $file
foreach term [$block getBTerms] {
    if {[string match scan_out* [$term getName]]} { odb::dbBTerm_destroy $term }
}
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} ${final}_equiv.v
