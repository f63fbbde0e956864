set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl

# The parasitics go into the func scenes alone before the constraints are read again, as for the port budgets,
# because the SDC helper ranks the registers over every scene, the shift scenes among them. With the shift scenes
# annotated too it picks other reference registers, and the views would then not give the slacks of
# views/port_budgets.txt.
foreach scene {func_slow func_fast} {
    read_spef -corner $scene $::env(SPEF)
}

# each mode read again, and what the SDC helper gave each of its variables
set sources [dict create func $::env(SDC_FILE) shift $::env(SHIFT_SDC_FILE)]
set arrivals {}
foreach mode {shift func} {
    set file [open [dict get $sources $mode]]
    set text [read $file]
    close $file
    read_sdc -mode $mode [dict get $sources $mode]
    foreach {line name clock} [regexp -all -inline -line {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $text] {
        dict set arrivals $mode $name [list $clock [set ::$name]]
    }
}

foreach scene {shift_slow shift_fast} {
    read_spef -corner $scene $::env(SPEF)
}

# worst slack of every port but the clocks, setup at SS and hold at FF, "-" where no path is timed
proc port_slacks {mode} {
    set slacks {}
    foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
        set side [expr {[get_property $port direction] eq "input" ? "from" : "to"}]
        set row {}
        foreach delay {max min} scene [list ${mode}_slow ${mode}_fast] {
            set paths [find_timing_paths -$side $port -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack]
            lappend row [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "-"}]
        }
        dict set slacks [get_full_name $port] $row
    }
    return $slacks
}

set block_slacks {}
foreach mode {func shift} {
    dict set block_slacks $mode [port_slacks $mode]
}

# per port, for the second pass in OpenSTA
set out [open $::env(PORT_SLACKS).new w]
puts $out "# mode port setup_ss hold_ff, slack in ps with the block's own constraints, - where no path is timed"
dict for {mode slacks} $block_slacks {
    dict for {port row} $slacks {
        puts $out [format "%-5s %-20s %s" $mode $port [lmap slack $row {expr {$slack eq "-" ? "-" : [format %.4f $slack]}}]]
    }
}
close $out

# the register a variable refers to, with its distance from the mean arrival, as comments and a plain get_pins
proc reference {mode name clock result} {
    set pin [lindex $result [expr {[lsearch -exact $result -reference_pin] + 1}]]
    set label [get_full_name $pin]
    set means {}
    set offset 0.0
    foreach {corner scene} [list SS ${mode}_slow FF ${mode}_fast] {
        set mean [mean_clock_arrival $clock $scene]
        with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
        if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
            error "no arrival of $clock at $label in $scene"
        }
        set offset [expr {max($offset, abs(($early + $late) / 2 - $mean))}]
        lappend means [format "%.1f ps at %s" $mean $corner]
        set edge($corner) [list $early $late]
    }
    set escaped [string map {\[ \\\[ \] \\\]} $label]
    return [list \
        "# input delays on $clock count from this register, [format %.2f $offset] ps from the mean arrival of [join $means { and }]" \
        "# output delays on $clock count from the clock edge and take in its early arrival at SS\
            ([format %.1f [lindex $edge(SS) 0]] ps) for setup" \
        "# and its late arrival at FF ([format %.1f [lindex $edge(FF) 1]] ps) for hold, with the credit for the clock path that\
            it shares with the port's register" \
        "set $name \[get_pins {$escaped}\]"]
}

# port names, with each bus whose bits all take the value written as one pattern
proc bus_of {name} {
    return [expr {[regexp {^(.+)\[[0-9]+\]$} $name -> bus] ? $bus : ""}]
}

proc bus_patterns {names} {
    set patterns {}
    foreach name $names {
        set bus [bus_of $name]
        if {$bus eq ""} {
            lappend patterns $name
            continue
        }
        if {"$bus\[*\]" in $patterns} continue
        set all [llength [lmap other $::port_names {expr {[bus_of $other] eq $bus ? 1 : [continue]}}]]
        set here [llength [lmap other $names {expr {[bus_of $other] eq $bus ? 1 : [continue]}}]]
        lappend patterns [expr {$here == $all ? "$bus\[*\]" : $name}]
    }
    return $patterns
}

# An output delay from a reference pin is timed from its early arrival for setup in the router but from its late one
# in OpenSTA, so outputs get plain delays from the clock edge instead. Each port takes the difference between its
# slack with the reference pin and its slack in a draft without it; ports with one value share a line.
proc output_delays {clock options value expression offsets} {
    set delay [expr {"-min" in $options ? "min" : "max"}]
    set ports [uplevel #0 [list subst $expression]]
    set values {}
    foreach port $ports {
        set name [get_full_name $port]
        set shift 0.0
        if {[dict exists $offsets $name $delay]} {
            set shift [dict get $offsets $name $delay]
        }
        # rounded to the pessimistic side: a larger -max and a smaller -min
        if {$delay eq "max"} {
            set exact [expr {$value - $shift}]
            set written [format %.2f [expr {ceil($exact * 100 - 1e-6) / 100.0}]]
        } else {
            set exact [expr {$value + $shift}]
            set written [format %.2f [expr {floor($exact * 100 + 1e-6) / 100.0}]]
        }
        dict lappend values $written $name
    }
    set lines {}
    foreach {written names} $values {
        if {[dict size $values] == 1} {
            set target $expression
        } else {
            set target "\[get_ports {[join [bus_patterns $names]]}\]"
        }
        lappend lines [string trim "set_output_delay -clock $clock [join $options] $written $target"]
    }
    return $lines
}

# a spare that no change has used: every input on a tie cell of its own group, every output open
proc unused_spare {inst} {
    if {![regexp {^spare_(\d+)_} [$inst getName] -> group]} { return 0 }
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {[$term isOutputSignal]} {
            if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { return 0 }
        } elseif {[$term isInputSignal]} {
            if {$net eq "NULL"} { return 0 }
            set tied 0
            foreach other [$net getITerms] {
                set driver [$other getInst]
                if {[$other isOutputSignal] && [string match spare_${group}_* [$driver getName]]
                    && [string match TIE* [[$driver getMaster] getName]]} {
                    set tied 1
                }
            }
            if {!$tied} { return 0 }
        }
    }
    return 1
}

set used_spare_flops {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]] && ![unused_spare $inst]} {
        lappend used_spare_flops [$inst getName]
    }
}
set used_spare_flops [lsort $used_spare_flops]

# The constraints are written out as they apply to the routed block: the clock tree branch as taken, the SDC helper's
# reference registers by name, outputs from the clock edge, and each loop unrolled. Anything else that needs the SDC
# helper stops the script.
proc plain {mode text arrivals offsets} {
    set out {}
    set lines [split [string trimright $text \n] \n]
    for {set index 0} {$index < [llength $lines]} {incr index} {
        set line [lindex $lines $index]
        if {[regexp {^\s*source\s} $line]} {
            if {[lindex $out end] eq "" && [lindex $lines $index+1] eq ""} {
                incr index
            }
            continue
        }
        if {[regexp {^if \{\[info exists ::clock_tree_built\]} $line]} {
            while {[set body [lindex $lines [incr index]]] ne "\}"} {
                lappend out [string trimleft $body]
            }
            continue
        }
        if {[regexp {^foreach (\w+) \{([^\}]*)\} \{$} $line -> variable values]} {
            set body {}
            while {[set next [lindex $lines [incr index]]] ne "\}"} {
                lappend body [string trimleft $next]
            }
            foreach value $values {
                foreach next $body {
                    lappend out [string map [list "\$$variable" $value] $next]
                }
            }
            continue
        }
        if {[regexp {^set_case_analysis 1 \[get_ports scan_en\]$} $line]} {
            lappend out "# OpenSTA passes no rising edge through a clock gate whose SE is held at 1, so the scan flops are held\
                instead of scan_en"
            lappend out "# (all but the spare flops, whose SE is tied low)"
            lappend out {set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDF* && name !~ spare_*"] -filter "name == SE"]}
            if {[llength $::used_spare_flops]} {
                lappend out "# spare flops that a metal-only change has joined to the chains"
                lappend out "set_case_analysis 1 \[get_pins {[lmap name $::used_spare_flops {string cat $name /SE}]}\]"
            }
            continue
        }
        if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock]} {
            lassign [dict get $arrivals $mode $name] clock result
            if {"-reference_pin" in $result} {
                lappend out {*}[reference $mode $name $clock $result]
            }
            continue
        }
        if {[regexp {^set_output_delay \{\*\}\$(\w+)((?: -[a-z_]+)*) (-?[0-9.]+) (.+)$} $line -> name options value expression]} {
            lassign [dict get $arrivals $mode $name] clock result
            if {"-reference_pin" in $result} {
                lappend out {*}[output_delays $clock $options $value $expression $offsets]
                continue
            }
        }
        foreach name [regexp -all -inline {\{\*\}\$\w+} $line] {
            set name [string range $name 4 end]
            lassign [dict get $arrivals $mode $name] clock result
            set words [list -clock $clock]
            if {"-reference_pin" in $result} {
                lappend words -reference_pin \$$name
            }
            set line [string map [list "\{*\}\$$name" [join $words]] $line]
        }
        lappend out $line
    }
    return [join $out \n]
}

# a written view read back into a mode of its own with both corners and the parasitics
proc read_view {mode path} {
    read_sdc -mode $mode $path
    define_scene ${mode}_slow -mode $mode -liberty $::slow_libs
    define_scene ${mode}_fast -mode $mode -liberty $::fast_libs
    foreach scene [list ${mode}_slow ${mode}_fast] {
        read_spef -corner $scene $::env(SPEF)
    }
}

proc write_view {path text} {
    set file [open $path w]
    puts $file $text
    close $file
}

# Drafts with the outputs' budgets taken from the clock edge give each output port its offset from the reference
# register, setup at SS and hold at FF.
set output_names [lmap port [all_outputs] {get_full_name $port}]
set port_names [lmap port [get_ports *] {get_full_name $port}]
set texts {}
set offsets {}
foreach mode {func shift} {
    set source [dict get $sources $mode]
    set file [open $source]
    set text [read $file]
    close $file
    dict set texts $mode $text
    set draft $::env(VIEW_WORK)/draft_[file tail $source]
    write_view $draft [plain $mode $text $arrivals {}]
    read_view draft_$mode $draft
    set draft_slacks [port_slacks draft_$mode]
    dict for {port row} [dict get $block_slacks $mode] {
        if {$port ni $output_names} continue
        lassign $row block_setup block_hold
        lassign [dict get $draft_slacks $port] draft_setup draft_hold
        if {$block_setup ne "-" && $draft_setup ne "-"} {
            dict set offsets $mode $port max [expr {$block_setup - $draft_setup}]
        }
        if {$block_hold ne "-" && $draft_hold ne "-"} {
            dict set offsets $mode $port min [expr {$block_hold - $draft_hold}]
        }
    }
}

set written {}
foreach mode {func shift} {
    set source [dict get $sources $mode]
    set mode_offsets [expr {[dict exists $offsets $mode] ? [dict get $offsets $mode] : {}}]
    set text [plain $mode [dict get $texts $mode] $arrivals $mode_offsets]
    set number 0
    foreach line [split $text \n] {
        incr number
        if {[string match "#*" $line]} {
            continue
        }
        if {[regexp {(^|[\s\[;])(source|proc|foreach|if|info|at_mean_arrival|mean_clock_arrival)\s|\{\*\}|::|(^|[\s\{"])/[A-Za-z]|\.tcl\M} $line]} {
            puts "VIEW SDC FAIL: [file tail $source] line $number still needs the SDC helper or a file: $line"
            exit 1
        }
    }
    set view [file join $::env(VIEW_DIR) [file tail $source]]
    write_view $view.new $text
    dict set written $mode $view
}

# The views are read back into modes of their own, and every port that the block's own constraints time has to keep
# its slack there, setup at SS and hold at FF, within the rounding of the written delays.
set failed 0
foreach mode {func shift} {
    read_view view_$mode [dict get $written $mode].new
    set view_slacks [port_slacks view_$mode]
    set largest 0.0
    dict for {port row} [dict get $block_slacks $mode] {
        foreach own $row view [dict get $view_slacks $port] check {setup hold} {
            if {$own eq "-"} continue
            if {$view eq "-"} {
                puts "VIEW SDC FAIL: $port has no $check path in the $mode view"
                incr failed
                continue
            }
            set largest [expr {max($largest, abs($view - $own))}]
            if {abs($view - $own) > 0.02} {
                puts [format "VIEW SDC FAIL: %s %s slack %.3f ps in the %s view, %.3f ps with the block's constraints" \
                    $port $check $view $mode $own]
                incr failed
            }
        }
    }
    puts [format "%s view: port slacks within %.3f ps of the block's constraints" $mode $largest]
}

# In the shift view the SE pin of every scan flop on the scan_en tree must be held at 1, and no other SE pin. A spare
# flop that a change has joined to a chain counts as a scan flop, and an unused one has its SE tied low.
set enables {}
set pending [list [list [[[ord::get_db_block] findBTerm scan_en] getNet] 1]]
while {[llength $pending]} {
    lassign [lindex $pending end] net polarity
    set pending [lrange $pending 0 end-1]
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|INV)} $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
            lappend pending [list [[$inst findITerm Y] getNet] [expr {[string match INV* $master] ? !$polarity : $polarity}]]
        } elseif {$polarity && [string match SDF* $master] && [[$term getMTerm] getName] eq "SE"} {
            dict set enables [$inst getName] 1
        }
    }
}
set_mode view_shift
set held 0
set strays 0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "name == SE"] {
    set name [[[sta::sta_to_db_pin $pin] getInst] getName]
    set value [sta::pin_case_logic_value $pin]
    set enabled [dict exists $enables $name]
    if {$value eq "1" && $enabled} {
        incr held
        continue
    }
    if {$value eq "X" && !$enabled} continue
    if {[incr strays] <= 20} {
        puts [expr {$enabled ? "VIEW SDC FAIL: $name/SE is on the scan_en tree but not held at 1 in the shift view" :
            "VIEW SDC FAIL: $name/SE is held at $value in the shift view but lies off the scan_en tree"}]
    }
}
puts "shift view: $held of [dict size $enables] SE pins of scan flops on the scan_en tree held at 1,\
    used spare flops: [llength $used_spare_flops]"
if {$failed || $strays} {
    exit 1
}

# the block's own constraints at the ports in the shift mode, as views/port_budgets.txt gives them for func, and the
# ports that they leave without a path, which the view timing check expects every view to time
set groups {
    "west, snapshot stream"   s_axis_*   {s_axis_*}
    "east, result stream"     m_axis_*   {m_axis_*}
    "south, register port"    reg_*      {reg_req reg_we reg_addr* reg_wdata* reg_ack reg_err reg_rdata*}
    "south, interrupt"        irq        {irq}
}

proc worst {ports direction delay scene} {
    set paths [find_timing_paths -$direction $ports -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        return "-"
    }
    return [format "%.1f" [get_property [lindex $paths 0] slack]]
}

set_mode shift
set out [open $::env(SHIFT_REPORT).new w]
puts $out "port budgets, worst slack in ps, shift mode with its derates and uncertainty, clocks propagated"
puts $out "layout $::env(INPUT_DB), wires from $::env(SPEF)"
puts $out ""
puts $out [format "%-24s %-10s %10s %10s %10s %10s" group ports "in setup" "in hold" "out setup" "out hold"]
foreach {name label patterns} $groups {
    set ports [get_ports $patterns]
    set row [list $name $label]
    foreach direction {input output} side {from to} {
        set found [lsearch -all -inline -not [lmap port $ports {expr {[get_property $port direction] eq $direction ? $port : ""}}] ""]
        if {[llength $found] == 0} {
            lappend row - -
            continue
        }
        lappend row [worst $found $side max shift_slow] [worst $found $side min shift_fast]
    }
    puts $out [format "%-24s %-10s %10s %10s %10s %10s" {*}$row]
}
puts $out ""
foreach check {setup hold} corner {SS FF} index {0 1} {
    set untimed {}
    dict for {port row} [dict get $block_slacks shift] {
        if {[lindex $row $index] eq "-"} {
            lappend untimed $port
        }
    }
    puts $out "ports without a $check path at $corner, clocks aside: [join [lsort $untimed]]"
}
close $out

foreach view [dict values $written] {
    file rename -force $view.new $view
}
file rename -force $::env(SHIFT_REPORT).new $::env(SHIFT_REPORT)
file rename -force $::env(PORT_SLACKS).new $::env(PORT_SLACKS)
