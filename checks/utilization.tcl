foreach lef [list $::env(TECH_LEF) {*}$::env(SC_LEF) {*}$::env(MACRO_LEFS)] {
    read_lef $lef
}
set layout $::env(LAYOUT)
set limit $::env(UTILIZATION_LIMIT)
if {![file exists $layout]} {
    puts "UTILIZATION FAIL: $layout is missing"
    exit 1
}
read_def $layout

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
proc area {box} { expr {[$box dx] / $::micron * [$box dy] / $::micron} }

# the core is the extent of the rows
if {![llength [$block getRows]]} {
    puts "UTILIZATION FAIL: $layout has no rows"
    exit 1
}
set core [area [$block getCoreArea]]
set die [area [$block getDieArea]]

set cells 0
set cell_area 0.0
set macros 0
set macro_area 0.0
set physical 0
set physical_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[$master getWidth] / $micron * [$master getHeight] / $micron}]
    if {[$master isBlock]} {
        incr macros
        set macro_area [expr {$macro_area + $size}]
    } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP_PRE ENDCAP_POST}
              || [regexp {^(TAPCELL|FILLER|FILLCELL|DECAP)} [$master getName]]} {
        incr physical
        set physical_area [expr {$physical_area + $size}]
    } else {
        incr cells
        set cell_area [expr {$cell_area + $size}]
    }
}
if {$cells == 0 || $core <= 0} {
    puts "UTILIZATION FAIL: no standard cells or no core in $layout"
    exit 1
}

# taps and fillers stand in the rows but are not counted, as in the outline's derivation
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core}]
puts "utilization of [file tail $layout]"
puts [format "%-16s %7s %12s" part count "area um2"]
puts [format "%-16s %7d %12.1f" "standard cells" $cells $cell_area]
puts [format "%-16s %7d %12.1f" macros $macros $macro_area]
puts [format "%-16s %7d %12.1f" "taps, fillers" $physical $physical_area]
puts [format "%-16s %7s %12.1f" core "" $core]
puts [format "%-16s %7s %12.1f" die "" $die]
if {$utilization > $limit} {
    puts [format "UTILIZATION FAIL: standard cells and macros fill %.1f%% of the core, above %s%%" $utilization $limit]
    exit 1
}
puts [format "UTILIZATION PASS: standard cells and macros fill %.1f%% of the core, at most %s%%" $utilization $limit]
