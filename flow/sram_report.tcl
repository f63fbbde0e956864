set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
foreach scene {func_slow func_fast} {
    read_spef -corner $scene $::env(SPEF)
}
read_sdc -mode func $::env(SDC_FILE)
set_mode func

set block [ord::get_db_block]
set out [open $::env(OUT) w]

proc slack_of {args} {
    set paths [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        return [list - - -]
    }
    set path [lindex $paths 0]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    return [list [format %.1f [get_property $path slack]] $start $end]
}

proc arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
    if {![regexp {\(clk \^\) r (\S+):(\S+)} $text -> early late]} {
        return [list NaN NaN]
    }
    return [list $early $late]
}

set all_outputs {}
set all_inputs {}
set rows {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set outputs {}
    set inputs {}
    set clocks {}
    foreach term [$inst getITerms] {
        if {[$term getNet] eq "NULL"} continue
        set pin [[$term getMTerm] getName]
        if {[regexp {^[rw]?clk$} $pin]} {
            lappend clocks $name/$pin
        } elseif {[$term isOutputSignal]} {
            lappend outputs $name/$pin
        } elseif {[$term isInputSignal]} {
            lappend inputs $name/$pin
        }
    }
    lappend all_outputs {*}$outputs
    lappend all_inputs {*}$inputs

    # read and write setup at SS, input hold at FF
    lassign [slack_of -through [get_pins $outputs] -path_delay max -scenes func_slow] read_setup read_start read_end
    lassign [slack_of -to [get_pins $inputs] -path_delay max -scenes func_slow] write_setup write_start write_end
    lassign [slack_of -to [get_pins $inputs] -path_delay min -scenes func_fast] write_hold hold_start hold_end
    puts $out [format "macro %-24s read setup SS %8s (%s -> %s)" $name $read_setup $read_start $read_end]
    puts $out [format "macro %-24s write setup SS %7s (%s -> %s)" $name $write_setup $write_start $write_end]
    puts $out [format "macro %-24s input hold FF %7s (%s -> %s)" $name $write_hold $hold_start $hold_end]

    # arrival at each clock pin and at the registers that drive its port's inputs
    foreach clock_pin $clocks {
        set port [lindex [split $clock_pin /] end]
        set port_inputs $inputs
        if {[llength $clocks] > 1} {
            set port_inputs [lmap pin $inputs {expr {[string index [lindex [split $pin /] end] 0] eq [string index $port 0] ? $pin : [continue]}}]
        }
        set drivers {}
        foreach pin [get_fanin -to [get_pins $port_inputs] -flat -startpoints_only] {
            if {[get_property $pin is_register_clock]} {
                lappend drivers $pin
            }
        }
        set row [list $clock_pin [llength $drivers]]
        foreach scene {func_slow func_fast} {
            lassign [arrival [get_pins $clock_pin] $scene] early late
            set earliest Inf
            set latest -Inf
            foreach driver $drivers {
                lassign [arrival $driver $scene] driver_early driver_late
                if {$driver_early eq "NaN"} continue
                set earliest [expr {min($earliest, $driver_early)}]
                set latest [expr {max($latest, $driver_late)}]
            }
            lappend row [format %.1f $early] [format %.1f $late] [format %.1f $earliest] [format %.1f $latest]
        }
        lappend rows $row
    }
}

puts $out ""
lassign [slack_of -through [get_pins $all_outputs] -path_delay max -scenes func_slow] slack start end
puts $out "worst SRAM read setup SS: $slack ($start -> $end)"
lassign [slack_of -to [get_pins $all_inputs] -path_delay max -scenes func_slow] slack start end
puts $out "worst SRAM write setup SS: $slack ($start -> $end)"
lassign [slack_of -to [get_pins $all_inputs] -path_delay min -scenes func_fast] slack start end
puts $out "worst SRAM input hold FF: $slack ($start -> $end)"

puts $out ""
puts $out "clock arrival (ps), early:late; drivers = registers launching into the port's inputs, earliest early and latest late"
puts $out [format "%-34s %7s %9s %9s %9s %9s %9s %9s %9s %9s" pin drivers "SS early" "SS late" "SS drv e" "SS drv l" "FF early" "FF late" "FF drv e" "FF drv l"]
foreach row $rows {
    puts $out [format "%-34s %7s %9s %9s %9s %9s %9s %9s %9s %9s" {*}$row]
}
close $out
