# deliberate fault for the scan shift check: the 100th flop of chain 3 is bypassed, so the chain is one flop short
set chain {}
set file [open $::env(SCAN_CHAINS)]
while {[gets $file line] >= 0} {
    if {[regexp {^3 (.*)$} $line -> name]} { lappend chain $name }
}
close $file
set block [ord::get_db_block]
set bypassed [$block findInst [lindex $chain 99]]
set next [$block findInst [lindex $chain 100]]
set scan_in [[$bypassed findITerm SI] getNet]
[$next findITerm SI] disconnect
[$next findITerm SI] connect $scan_in
puts "bypassed [$bypassed getName] in chain 3"
