set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

proc ports {args} {
    set names {}
    foreach pattern $args {
        lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
    }
    return $names
}

# spreads names evenly over the span from..to of an edge, alternating two layers
proc spread {names edge from to layers} {
    global die_width die_height
    set count [llength $names]
    set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
    set index 0
    foreach name $names {
        set along [expr {$count > 1 ? $from + $index * $step : ($from + $to) / 2}]
        set layer [lindex $layers [expr {$index % 2}]]
        switch $edge {
            west { set location [list 0 $along] }
            east { set location [list $die_width $along] }
            south { set location [list $along 0] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

# west: the whole edge, data in bit order from the south
spread [ports s_axis_tdata[*] s_axis_tuser[*] s_axis_tvalid s_axis_tlast s_axis_tready] \
    west [expr {$core_margin + 2}] [expr {$die_height - $core_margin - 2}] {M4 M6}

# east: above the bin banks, beside the result stream
spread [ports m_axis_tdata[*] m_axis_tuser[*] m_axis_tvalid m_axis_tlast m_axis_tready] \
    east [expr {$bin_top + $macro_halo + 2}] [expr {$die_height - $core_margin - 2}] {M4 M6}

# south: scan ports of chains 0 to 6 at the middle of each chain's band, west of the bin banks
set south_from [expr {$core_margin + 2}]
set south_to [expr {$bin_x - $macro_halo - 2}]
set band [expr {($south_to - $south_from) / 7}]
for {set chain 0} {$chain < 7} {incr chain} {
    set centre [expr {$south_from + ($chain + 0.5) * $band}]
    spread [list scan_in\[$chain\] scan_out\[$chain\]] south [expr {$centre - 0.5}] [expr {$centre + 0.5}] {M5 M7}
}

# register port and its clock between the scan pins of chains 0, 1 and 2, chain 7 with them
set gap_from [expr {$south_from + 0.5 * $band + 2}]
spread [ports reg_req reg_we reg_addr[*] reg_wdata[*]] south $gap_from [expr {$gap_from + $band - 4}] {M5 M7}
set gap_from [expr {$gap_from + $band}]
spread [ports reg_clk reg_rst_n scan_in[7] scan_out[7] reg_ack reg_err reg_rdata[*]] \
    south $gap_from [expr {$gap_from + $band - 4}] {M5 M7}

# core reset, interrupt and test controls, then the core clock at the middle of the edge
set gap_from [expr {$gap_from + $band}]
spread [ports rst_n irq scan_en test_mode] south $gap_from [expr {$gap_from + $band - 4}] {M5 M7}
spread [ports clk] south [expr {$die_width / 2}] [expr {$die_width / 2}] {M5 M7}
