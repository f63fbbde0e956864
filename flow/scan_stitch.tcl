source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan.tcl

# eight chains by location: chain 7 holds the reg_clk flops, chains 0 to 6 the clk flops in seven vertical bands of
# equal count; each runs north up the west half of its band and back down the east half, so that it starts and ends
# near its scan pins on the south edge
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set domains {clk {} reg_clk {}}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {[string match SDFL* [[$inst getMaster] getName]]} {
        error "[$inst getName] takes the falling edge: the chain order has no place for it yet"
    }
    set x [[$inst getBBox] xCenter]
    set y [[$inst getBBox] yCenter]
    dict lappend domains [source_port [$inst findITerm CLK]] [list $inst [expr {$x / $micron}] [expr {$y / $micron}]]
}

set chains {}
set core_flops [lsort -real -index 1 [dict get $domains clk]]
set count [llength $core_flops]
for {set chain 0} {$chain < 7} {incr chain} {
    set first [expr {$chain * $count / 7}]
    set last [expr {($chain + 1) * $count / 7 - 1}]
    lappend chains [chain_order [lrange $core_flops $first $last]]
}
lappend chains [chain_order [dict get $domains reg_clk]]
if {[dict size $domains] > 2} {
    error "scan flops on other clocks: [dict keys $domains]"
}

set file [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < 8} {incr chain} {
    set flops [lmap flop [lindex $chains $chain] { lindex $flop 0 }]
    set flops [with_chain_end $flops]

    set scan_in [$block findBTerm scan_in\[$chain\]]
    set previous [net_of $scan_in scan_in\[$chain\]]
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set previous [net_of [$inst findITerm QN] [$inst getName]_scan]
        puts $file "$chain [$inst getName]"
    }

    # scan_out was tied low in the RTL: free it from the tie and hang it on the last QN
    set scan_out [$block findBTerm scan_out\[$chain\]]
    set tied [$scan_out getNet]
    $scan_out disconnect
    while {$tied ne "NULL" && ![llength [$tied getBTerms]] && [llength [$tied getITerms]] == 1} {
        set driver [lindex [$tied getITerms] 0]
        set inst [$driver getInst]
        set input [lindex [lmap term [$inst getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }] 0]
        set emptied $tied
        set tied [expr {$input eq "" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $emptied
    }
    if {[llength [$previous getBTerms]]} {
        error "chain $chain ends on a net that already drives a port"
    }
    $scan_out connect $previous
    puts "chain $chain: [llength $flops] flops"
}
close $file

source $::env(FLOW_DIR)/gate.tcl
write_db $::env(OUTPUT_DB)
write_def [file rootname $::env(OUTPUT_DB)].def
