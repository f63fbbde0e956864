# kit and views only
set slow_libs [list {*}$::env(SLOW_LIB_FILES) {*}$::env(MACRO_LIBS)]
set fast_libs [list {*}$::env(FAST_LIB_FILES) {*}$::env(MACRO_LIBS)]
foreach lib [list {*}$slow_libs {*}$::env(FAST_LIB_FILES)] {
    read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design $::env(DESIGN_NAME)

# While the constraints are read, source and open refuse any file but the views, so that a view which still needs
# the sign-off command's SDC helper or the block's own constraints fails here, as it would for an integrator.
set allowed [list [file normalize $::env(VIEW_DIR)] [file normalize $::env(FUNC_SDC)] [file normalize $::env(SHIFT_SDC)]]
proc refuse_outside {path} {
    set path [file normalize $path]
    foreach root $::allowed {
        if {$path eq $root || [string match $root/* $path]} {
            return
        }
    }
    error "reads $path, a file outside the views"
}
rename source unguarded_source
proc source {args} {
    refuse_outside [lindex $args end]
    uplevel 1 [list unguarded_source {*}$args]
}
rename open unguarded_open
proc open {name args} {
    refuse_outside $name
    uplevel 1 [list unguarded_open $name {*}$args]
}

# Each mode gets its scenes before its constraints, because OpenSTA drops a set_load that was read before them. An
# error, or a constraint that matches nothing, fails the check.
set failed 0
foreach mode {func shift} {
    set_mode $mode
    define_scene ${mode}_slow -mode $mode -liberty $slow_libs
    define_scene ${mode}_fast -mode $mode -liberty $fast_libs
    set sdc $::env([string toupper $mode]_SDC)
    sta::redirect_string_begin
    set code [catch {read_sdc -mode $mode $sdc} message]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$code} {
        if {[regexp {^(?:Error:\s*)?\S+?,? (?:line )?(\d+),? (.*)$} $message -> number reason]} {
            set message "line $number $reason"
        }
        puts "VIEW TIMING FAIL: [file tail $sdc] $message"
        incr failed
    }
    foreach line [split $text \n] {
        if {[regexp -nocase {^\s*\[?error} $line] || [regexp -nocase {^\s*\[?warning.*(not found|does nothing|matches nothing)} $line]} {
            puts "VIEW TIMING FAIL: [file tail $sdc] does not read cleanly: $line"
            incr failed
        }
    }
}
rename source {}
rename unguarded_source source
rename open {}
rename unguarded_open open
if {$failed} {
    exit 1
}
puts "both views read without an error or a constraint that matches nothing"

foreach scene {func_slow func_fast shift_slow shift_fast} {
    read_spef -corner $scene $::env(VIEW_SPEF)
}

# worst slack of each port group, setup at SS and hold at FF, in the groups of the port budgets
set groups {
    s_axis_*   {s_axis_*}
    m_axis_*   {m_axis_*}
    reg_*      {reg_req reg_we reg_addr* reg_wdata* reg_ack reg_err reg_rdata*}
    irq        {irq}
}

proc worst {ports direction delay scene} {
    set paths [find_timing_paths -$direction $ports -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        return "-"
    }
    return [get_property [lindex $paths 0] slack]
}

# {label {in setup, in hold, out setup, out hold}} from a report of the block's own constraints
proc block_slacks {report} {
    set file [open $report]
    set found {}
    foreach line [split [read $file] \n] {
        if {[regexp {\s(s_axis_\*|m_axis_\*|reg_\*|irq)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> label in_setup in_hold out_setup out_hold]} {
            dict set found $label [list $in_setup $in_hold $out_setup $out_hold]
        }
    }
    close $file
    return $found
}

# A view's slack may be lower than the block's but never higher: by at most 0.1 ps, the rounding of the block's
# reports, in the timer that wrote them (COMPARE at 1, the default), and by at most 1 ps in any other (COMPARE at 0).
set compare [expr {![info exists ::env(COMPARE)] || $::env(COMPARE)}]
set tolerance [expr {$compare ? 0.1 : 1.0}]
puts ""
puts "worst port slack in ps, setup at SS and hold at FF: the views, and the block's own constraints on the routed design"
puts [format "%-6s %-9s %-4s %11s %11s %11s %11s" mode ports dir "setup view" "block" "hold view" "block"]
set compared 0
set largest -Inf
set missed {}
foreach mode {func shift} {
    set report $::env([string toupper $mode]_BLOCK_REPORT)
    set block [block_slacks $report]
    foreach {label patterns} $groups {
        if {![dict exists $block $label]} {
            lappend missed "$mode $label: no row in $report"
            continue
        }
        set ports [get_ports -quiet $patterns]
        foreach direction {input output} side {from to} short {in out} index {0 2} {
            set found [lsearch -all -inline -not [lmap port $ports {expr {[get_property $port direction] eq $direction ? $port : ""}}] ""]
            set row {}
            foreach delay {max min} scene [list ${mode}_slow ${mode}_fast] check {setup hold} offset {0 1} {
                set view [expr {[llength $found] ? [worst $found $side $delay $scene] : "-"}]
                set own [lindex [dict get $block $label] [expr {$index + $offset}]]
                if {$view eq "-" || $own eq "-"} {
                    if {$view ne $own} {
                        lappend missed "$mode $label $short $check: $view in the views, $own in the block's constraints"
                    }
                    lappend row $view $own
                    continue
                }
                incr compared
                set largest [expr {max($largest, $view - $own)}]
                if {$view - $own > $tolerance + 1e-6} {
                    lappend missed [format "%s %s %s %s: %.1f in the views, %s in the block's constraints" $mode $label $short $check $view $own]
                }
                lappend row [format %.1f $view] $own
            }
            if {$row ne {- - - -}} {
                puts [format "%-6s %-9s %-4s %11s %11s %11s %11s" $mode $label $short {*}$row]
            }
        }
    }
}

# every port that the block's own constraints time in the shift mode has a path in the shift view too
set report $::env(SHIFT_BLOCK_REPORT)
set file [open $report]
set text [read $file]
close $file
set untimed {}
foreach check {setup hold} corner {SS FF} {
    if {![regexp -line "^ports without a $check path at $corner, clocks aside:(.*)\$" $text -> names]} {
        lappend missed "shift: $report does not list the ports without a $check path"
        continue
    }
    dict set untimed $check $names
}
set ports_timed 0
if {[dict size $untimed] == 2} {
    foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
        set name [get_full_name $port]
        set side [expr {[get_property $port direction] eq "input" ? "from" : "to"}]
        foreach check {setup hold} delay {max min} scene {shift_slow shift_fast} {
            if {$name in [dict get $untimed $check]} continue
            if {[worst $port $side $delay $scene] eq "-"} {
                lappend missed "shift $name: no $check path in the views, one with the block's constraints"
            }
        }
        incr ports_timed
    }
}

puts ""
foreach miss $missed {
    puts "VIEW TIMING FAIL: $miss"
}
if {[llength $missed]} {
    exit 1
}
puts [format "VIEW TIMING PASS: %d port slacks of the views at most %.1f ps above the block's constraints (largest excess\
    %.3f ps), and each of the %d ports of the shift view timed where the block's constraints time it" $compared $tolerance \
    $largest $ports_timed]
