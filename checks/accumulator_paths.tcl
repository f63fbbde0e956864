foreach lef [list $::env(TECH_LEF) {*}$::env(SC_LEF) {*}$::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [list {*}$::env(SLOW_LIB_FILES) {*}$::env(MACRO_LIBS)] {
    read_liberty $lib
}

set layout $::env(LAYOUT)
if {![file exists $layout]} {
    puts "ACCUMULATOR FAIL: $layout is missing"
    exit 1
}
if {[file extension $layout] eq ".def"} {
    read_def $layout
} else {
    read_db $layout
}

# with parasitics the tree is built, so the constraints propagate the clocks; before it they stay ideal
set parasitics [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set ::clock_tree_built [expr {$parasitics ne ""}]
read_sdc $::env(SDC_FILE)
if {$parasitics ne ""} {
    if {![file exists $parasitics]} {
        puts "ACCUMULATOR FAIL: $parasitics is missing"
        exit 1
    }
    read_spef $parasitics
    set wires "extracted from [file tail $parasitics]"
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    set wires "estimated from placement"
}

set period [get_property [get_clocks clk] period]
set lanes $::env(LANES)
set bits $::env(ACCUMULATOR_BITS)
set report $::env(REPORT)
set details [file rootname $report]_detail.txt
file delete $details

# constraints in force, as the timer holds them
set written [file rootname $report]_constraints.sdc
write_sdc $written
set file [open $written]
set commands {}
set command ""
foreach line [split [read $file] "\n"] {
    append command $line "\n"
    if {[info complete $command]} {
        if {[string trim $command] ne "" && ![string match "#*" [string trim $command]]} {
            lappend commands [string trim $command]
        }
        set command ""
    }
}
close $file

set exception_kinds {set_false_path set_multicycle_path set_max_delay set_min_delay set_disable_timing set_case_analysis
    set_clock_groups}
set derates {}
set exceptions {}
foreach command $commands {
    set kind [lindex [regexp -inline {^[a-z_]+} $command] 0]
    if {$kind eq "set_timing_derate" && ![string match {*\[*} $command]} {
        lappend derates [string range $command [string length $kind] end]
    }
    if {$kind in $exception_kinds} {
        lappend exceptions $command
    }
}

proc is_register {instance} {
    set pins [$instance pin_iterator]
    set found 0
    while {[$pins has_next]} {
        if {[get_property [$pins next] is_register_clock]} {
            set found 1
        }
    }
    $pins finish
    return $found
}

# the logic between the registers that feed an accumulator and those it feeds; an exception on any of it touches the accumulator
proc add_cone {pins direction} {
    global cone_pins cone_nets cone_cells cone_masters
    set queue $pins
    while {[llength $queue]} {
        set pin [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        set name [get_full_name $pin]
        if {[dict exists $cone_pins $name]} {
            continue
        }
        dict set cone_pins $name 1
        set net [$pin net]
        if {$net eq "NULL" || $net eq ""} {
            continue
        }
        dict set cone_nets [get_full_name $net] 1
        set others [$net pin_iterator]
        while {[$others has_next]} {
            set other [$others next]
            if {($direction eq "in" && ![$other is_driver]) || ($direction eq "out" && ![$other is_load])} {
                continue
            }
            if {[dict exists $cone_pins [get_full_name $other]]} {
                continue
            }
            dict set cone_pins [get_full_name $other] 1
            if {[$other is_top_level_port]} {
                continue
            }
            set instance [$other instance]
            dict set cone_cells [get_full_name $instance] 1
            dict set cone_masters [get_property $instance ref_name] 1
            if {[is_register $instance]} {
                continue
            }
            set next [$instance pin_iterator]
            while {[$next has_next]} {
                set pin [$next next]
                if {($direction eq "in" && [$pin is_load]) || ($direction eq "out" && [$pin is_driver])} {
                    lappend queue $pin
                }
            }
            $next finish
        }
        $others finish
    }
}

proc flatten {words} {
    set objects {}
    foreach word $words {
        if {[llength $word] > 1} {
            lappend objects {*}[flatten $word]
        } elseif {[regexp {^_[0-9a-f]+_p_[A-Za-z]+$} $word]} {
            lappend objects $word
        }
    }
    return $objects
}

proc touches {words} {
    global cone_pins cone_nets cone_cells cone_masters accumulator_clocks
    set hits {}
    foreach object [flatten $words] {
        regexp {_p_([A-Za-z]+)$} $object -> type
        set name [get_full_name $object]
        switch $type {
            Instance { set hit [dict exists $cone_cells $name] }
            Pin { set hit [dict exists $cone_pins $name] }
            Net { set hit [dict exists $cone_nets $name] }
            Port { set hit [dict exists $cone_pins $name] }
            Clock { set hit [expr {$name in $accumulator_clocks}] }
            LibertyCell { set hit [dict exists $cone_masters [get_name $object]] }
            default { set hit 0 }
        }
        if {$hit} {
            lappend hits $name
        }
    }
    return $hits
}

# every feedback path, from each bit of the register to each bit that it reaches
set misses {}
set rows {}
set accumulator_clocks {}
for {set lane 0} {$lane < $lanes} {incr lane} {
    foreach register {acc_re_q acc_im_q} {
        set name "u_core.u_lanes.g_lane\\\[$lane\\\].u_lane.u_accumulator.$register"
        set flops [get_cells -quiet "$name\\\[*"]
        if {[llength $flops] != $bits} {
            lappend misses "lane $lane $register has [llength $flops] flops, not $bits"
            lappend rows [list $lane $register [llength $flops] 0 0 - - -]
            continue
        }
        set inputs [lmap flop $flops { $flop find_pin D }]
        set outputs {}
        foreach flop $flops {
            set pins [$flop pin_iterator]
            while {[$pins has_next]} {
                set pin [$pins next]
                if {[$pin is_driver]} {
                    lappend outputs $pin
                }
            }
            $pins finish
        }
        dict set registers "lane $lane $register" [list $inputs $outputs]

        set endpoints {}
        set paths 0
        set worst ""
        set irregular {}
        foreach flop $flops {
            foreach end [find_timing_paths -from $flop -to $inputs -path_delay max -group_path_count $bits -endpoint_path_count 1] {
                incr paths
                set pin [get_full_name [$end endpoint]]
                dict set endpoints $pin 1
                set slack [sta::time_sta_ui [$end slack]]
                set clock [get_name [$end target_clk]]
                if {$clock ni $accumulator_clocks} {
                    lappend accumulator_clocks $clock
                }
                if {[$end is_path_delay] || [$end check_role] ne "setup" || $clock ne "clk"
                    || abs([sta::time_sta_ui [$end target_clk_time]] - $period) > 0.01} {
                    lappend irregular $pin
                }
                if {$worst eq "" || $slack < [lindex $worst 0]} {
                    set worst [list $slack [get_full_name [$end startpoint]] $pin $end]
                }
            }
        }
        if {[llength $irregular]} {
            lappend misses "lane $lane $register: the path to [lindex $irregular 0] is not a single-cycle setup check on clk\
                ([llength $irregular] of $paths paths)"
        }
        if {[dict size $endpoints] != $bits} {
            lappend misses "lane $lane $register: [expr {$bits - [dict size $endpoints]}] of $bits bits have no feedback path"
        }
        if {$worst eq ""} {
            lappend rows [list $lane $register $bits 0 [dict size $endpoints] - - -]
            continue
        }
        lassign $worst slack from to end
        if {$slack < 0} {
            lappend misses [format "lane %d %s: slack %.1f ps" $lane $register $slack]
        }
        regsub {.*\.(acc_.._q\[[0-9]+\]).*} $from {\1} from
        regsub {.*\.(acc_.._q\[[0-9]+\]).*} $to {\1} to
        lappend rows [list $lane $register $bits $paths [dict size $endpoints] [format %.1f $slack] $from $to]
        report_checks -from [[$end startpoint] instance] -to [$end endpoint] -path_delay max \
            -format full_clock_expanded -fields {slew cap fanout} >> $details
    }
}

# each exception in force, with its objects as the timer resolved them, against each register's cone
foreach kind $exception_kinds {
    proc capture_$kind {args} {
        return $args
    }
}
set touched {}
if {![info exists registers]} {
    set registers {}
}
dict for {label pins} $registers {
    set cone_pins {}
    set cone_nets {}
    set cone_cells {}
    set cone_masters {}
    lassign $pins inputs outputs
    add_cone $inputs in
    add_cone $outputs out
    foreach exception $exceptions {
        set kind [lindex [regexp -inline {^[a-z_]+} $exception] 0]
        set arguments [eval capture_[string range $exception 0 end]]
        set hits [touches $arguments]
        if {[llength $hits]} {
            lappend misses "$label: $kind touches [lindex $hits 0][expr {[llength $hits] > 1 ? " and [expr {[llength $hits] - 1}] more" : ""}]"
            dict lappend touched $label $kind
        }
    }
}

set counts {}
foreach exception $exceptions {
    dict incr counts [lindex [regexp -inline {^[a-z_]+} $exception] 0]
}
set census [join [lmap {kind count} $counts {format "%d %s" $count $kind}] ", "]
if {$census eq ""} {
    set census "none"
}

set file [open $report w]
puts $file "accumulator feedback, clk [format %.0f $period] ps, SS corner, constraints [file tail $::env(SDC_FILE)]"
if {[info exists ::env(SOURCE_COMMIT)]} {
    puts $file "commit $::env(SOURCE_COMMIT)"
}
puts $file "layout [file tail $layout], clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}], wires $wires"
puts $file "derates in force, on every cell and net: [join [lmap derate $derates {string trim $derate}] {, }]"
puts $file ""
puts $file [format "%-4s %-8s %4s %6s %7s %9s  %-14s %-14s" lane register bits paths reached "slack ps" from to]
foreach row $rows {
    puts $file [format "%-4s %-8s %4s %6s %7s %9s  %-14s %-14s" {*}$row]
}
puts $file ""
puts $file "exceptions in force: $census"
if {[dict size $touched] == 0 && [dict size $registers] > 0} {
    puts $file "none of them touches an accumulator register, its feedback logic, the logic into or out of it, or its clock"
} else {
    dict for {label kinds} $touched {
        puts $file "$label is touched by [join [lsort -unique $kinds] {, }]"
    }
}
close $file

set file [open $report]
puts [read $file]
close $file
if {[llength $misses]} {
    foreach miss $misses { puts "  $miss" }
    puts "ACCUMULATOR FAIL: [llength $misses] misses"
    exit 1
}
puts "ACCUMULATOR PASS: every feedback path closes in one cycle"
