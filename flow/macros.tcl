set x0 $core_margin
set y0 $core_margin
set x1 [expr {$core_margin + $core_width}]
set y1 [expr {$core_margin + $core_height}]

# instances of a master in name order, with the master's size in microns
proc macros_of {master} {
    set names [lsort [lmap cell [get_cells -hierarchical -filter "ref_name == $master"] { get_full_name $cell }]]
    set size [[ord::get_db] findMaster $master]
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    list $names [expr {double([$size getWidth]) / $micron}] [expr {double([$size getHeight]) / $micron}]
}
proc on_grid {value pitch} {
    expr {$pitch * round($value / $pitch)}
}

# dictionary banks flush north; the strip west of u_dict0 keeps the snapshot ingest, the one east of u_dict1 the result stream
set edge_strip 25.0
lassign [macros_of fakeram_256x128] dicts dict_width dict_height
lassign $dicts dict0 dict1
place_macro -macro_name $dict0 -orientation MY \
    -location [list [on_grid [expr {$x0 + $edge_strip}] 0.432] [expr {$y1 - $dict_height}]]
place_macro -macro_name $dict1 -orientation R0 \
    -location [list [on_grid [expr {$x1 - $edge_strip - $dict_width}] 0.432] [expr {$y1 - $dict_height}]]

# covariance and factor flush north, back to back midway between the banks, pins west and east into the lanes
lassign [macros_of fakeregfile_128x64] files file_width file_height
lassign $files cov fac
set middle [expr {($x0 + $x1) / 2}]
# u_cov sits 16 nm east of the grid, so that its pins lie just east of an M5 track as those of the mirrored u_fac lie
# just west of one; with an M5 track through the pins, the via onto each pin breaks the end-of-line rule of the
# macro's supply bar beside it
place_macro -macro_name $cov -orientation R0 \
    -location [list [expr {[on_grid [expr {$middle - $macro_halo - $file_width}] 0.432] + 0.016}] [expr {$y1 - $file_height}]]
place_macro -macro_name $fac -orientation MY \
    -location [list [on_grid [expr {$middle + $macro_halo}] 0.432] [expr {$y1 - $file_height}]]

# bin banks flush east, stacked in the south-east corner with pins west; the east edge above them takes the result pins
lassign [macros_of fakeram7_128x64] bins bin_width bin_height
lassign $bins bin0 bin1
set bin_x [expr {$x1 - $bin_width}]
place_macro -macro_name $bin1 -orientation R0 -location [list $bin_x $y0]
place_macro -macro_name $bin0 -orientation R0 -location [list $bin_x [expr {$y0 + $bin_height + 2 * $macro_halo}]]
set bin_top [expr {$y0 + 2 * $bin_height + 2 * $macro_halo}]

foreach name [list $dict0 $dict1 $cov $fac $bin0 $bin1] {
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}
