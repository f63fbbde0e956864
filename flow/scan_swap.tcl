source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan.tcl

# each plain flop becomes the scan flop of its size and Vt, SDFH for DFFHQN and SDFL for DFFLQN, with scan_en on SE;
# both have only QN, so the data path keeps its polarity and the chains invert from stage to stage
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
set excluded [reset_synchronizer_flops $block]
set swapped 0
set unclocked {}
foreach inst [lsort [$block getInsts]] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QN(x[0-9]+_ASAP7_75t_.*)$} $master_name -> edge rest]} continue
    if {[$inst getName] in $excluded} continue
    if {[source_port [$inst findITerm CLK]] ni {clk reg_clk}} {
        lappend unclocked [$inst getName]
        continue
    }
    set scan_master [$db findMaster SDF$edge$rest]
    if {$scan_master eq "NULL"} {
        error "no scan flop $master_name -> SDF$edge$rest"
    }
    # a scan flop has two pins more, so it replaces the plain one under the same name
    set name [$inst getName]
    set nets [lmap pin {D CLK QN} { [$inst findITerm $pin] getNet }]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $name]
    foreach pin {D CLK QN} net $nets {
        if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}
if {[llength $unclocked]} {
    error "flops with no clock from a port: [lrange $unclocked 0 9]"
}
puts "scan swap: $swapped flops, [llength $excluded] reset synchronizer flops left out: $excluded"

global_connect
source $::env(FLOW_DIR)/gate.tcl
write_db $::env(OUTPUT_DB)
