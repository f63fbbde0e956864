if {[llength $argv] != 3} {
    puts "SLVT FAIL: usage: tclsh checks/slvt_share.tcl NETLIST_OR_DEF LIMIT_PERCENT MACROS"
    exit 1
}
lassign $argv path limit macros
if {![file exists $path]} {
    puts "SLVT FAIL: $path is missing"
    exit 1
}

# masters from the COMPONENTS section of a DEF, or from the cell instances of a flat netlist
set masters {}
set file [open $path]
if {[file extension $path] eq ".def"} {
    set inside 0
    set declared -1
    while {[gets $file line] >= 0} {
        if {[regexp {^COMPONENTS\s+([0-9]+)\s*;} $line -> declared]} {
            set inside 1
        } elseif {[regexp {^END COMPONENTS} $line]} {
            set inside 0
        } elseif {$inside && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
            lappend masters $master
        }
    }
    if {$declared != [llength $masters]} {
        puts "SLVT FAIL: $path declares $declared components, [llength $masters] were read"
        exit 1
    }
} else {
    set keywords {module endmodule input output inout wire assign reg}
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> master]
            && $master ni $keywords} {
            lappend masters $master
        }
    }
}
close $file

set count {L 0 R 0 SL 0}
set physical 0
set blocks 0
set unknown {}
foreach master $masters {
    if {[regexp {^(TAPCELL|FILLER|FILLCELL|DECAP)} $master]} {
        incr physical
    } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
        dict incr count $flavour
    } elseif {$master in $macros} {
        incr blocks
    } else {
        dict set unknown $master 1
    }
}
if {[dict size $unknown]} {
    puts "SLVT FAIL: masters of no known threshold voltage: [lrange [dict keys $unknown] 0 9]"
    exit 1
}
set cells [tcl::mathop::+ {*}[dict values $count]]
if {$cells == 0} {
    puts "SLVT FAIL: no standard cells in $path"
    exit 1
}

puts "threshold voltage of the standard cells in [file tail $path]"
foreach {flavour name} {L LVT R RVT SL SLVT} {
    puts [format "%-5s %7d %6.1f%%" $name [dict get $count $flavour] [expr {100.0 * [dict get $count $flavour] / $cells}]]
}
puts [format "%-5s %7d" all $cells]
puts "not counted: $physical tap and filler cells, $blocks macros"

set share [expr {100.0 * [dict get $count SL] / $cells}]
if {$share > $limit} {
    puts [format "SLVT FAIL: %.1f%% of the cells are SLVT, above %s%%" $share $limit]
    exit 1
}
puts [format "SLVT PASS: %.1f%% of the cells are SLVT, at most %s%%" $share $limit]
