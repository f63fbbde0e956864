# kit and views only
set slow_libs [list {*}$::env(SLOW_LIB_FILES) {*}$::env(MACRO_LIBS)]
set fast_libs [list {*}$::env(FAST_LIB_FILES) {*}$::env(MACRO_LIBS)]
foreach lib [list {*}$slow_libs {*}$::env(FAST_LIB_FILES)] {
    read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design $::env(DESIGN_NAME)

# the block's own slack at each port, setup at SS and hold at FF, as the router gave it
set block {}
set file [open $::env(PORT_SLACKS)]
foreach line [split [read $file] \n] {
    if {[regexp {^(func|shift)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> mode port setup hold]} {
        dict set block $mode $port [list $setup $hold]
    }
}
close $file
foreach mode {func shift} {
    if {![dict exists $block $mode]} {
        puts "VIEW SDC FAIL: $::env(PORT_SLACKS) lists no port of the $mode mode"
        exit 1
    }
}

# Each mode gets its scenes before its constraints, because OpenSTA drops a set_load that was read before them. An
# error, or a constraint that matches nothing, stops the script.
proc read_view {mode path} {
    set_mode $mode
    define_scene ${mode}_slow -mode $mode -liberty $::slow_libs
    define_scene ${mode}_fast -mode $mode -liberty $::fast_libs
    sta::redirect_string_begin
    set code [catch {read_sdc -mode $mode $path} message]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$code} {
        puts "VIEW SDC FAIL: [file tail $path]: $message"
        exit 1
    }
    foreach line [split $text \n] {
        if {[regexp -nocase {^\s*\[?warning.*(not found|does nothing|matches nothing)} $line]} {
            puts "VIEW SDC FAIL: [file tail $path] does not read cleanly: $line"
            exit 1
        }
    }
    foreach scene [list ${mode}_slow ${mode}_fast] {
        read_spef -corner $scene $::env(VIEW_SPEF)
    }
}

proc slack {mode port check} {
    set side [expr {[get_property $port direction] eq "input" ? "from" : "to"}]
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    set scene [expr {$check eq "setup" ? "${mode}_slow" : "${mode}_fast"}]
    set paths [find_timing_paths -$side $port -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack]
    return [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "-"}]
}

# Every port delay of a mode as OpenSTA holds it, {port {direction kind clock reference value} ...}. write_sdc writes
# the mode of the command scene, which set_mode leaves as it was, so that scene is set first and the clock period in
# the output is held to the view's.
proc port_delays {mode text} {
    sta::set_cmd_scene [sta::find_scene ${mode}_slow]
    set path [file join $::env(VIEW_WORK) opensta_$mode.sdc]
    write_sdc -no_timestamp -digits 4 $path
    set file [open $path]
    set written [read $file]
    close $file
    regexp -line {^create_clock -name clk -period (\S+)} $text -> period
    if {![regexp -line {^create_clock -name clk -period (\S+)} $written -> found] || abs($found - $period) > 1e-3} {
        puts "VIEW SDC FAIL: write_sdc in the $mode mode gave another mode's constraints"
        exit 1
    }
    set delays {}
    foreach line [split $written \n] {
        if {![regexp {^set_(input|output)_delay\s} $line]} continue
        if {![regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\](?: -(min|max))? -add_delay(?: -reference_pin \[get_pins \{(.+)\}\])? \[get_ports \{([^\}]+)\}\]$} \
            $line -> direction value clock kind reference ports]} {
            puts "VIEW SDC FAIL: a port delay in a form this script does not read: $line"
            exit 1
        }
        foreach port $ports {
            foreach each [expr {$kind eq "" ? {max min} : $kind}] {
                dict lappend delays $port [list $direction $each $clock $reference [format %.2f $value]]
            }
        }
    }
    return $delays
}

# ports bounded by set_max_delay instead of a port delay, {port {options value side}}
proc port_bounds {text} {
    set bounds {}
    foreach line [split $text \n] {
        if {[regexp {^set_max_delay ((?:-\S+ )*)(\S+) -(from|to) (\[get_ports \{[^\}]+\}\])$} $line -> options value side ports]} {
            foreach port [uplevel #0 [list subst $ports]] {
                dict set bounds [get_full_name $port] [list [string trim $options] $value $side]
            }
        }
    }
    return $bounds
}

# the reference pins of the view by the variable that names them
proc references {text} {
    set names {}
    foreach {line name pin} [regexp -all -inline -line {^set (\w+) \[get_pins \{(.+)\}\]$} $text] {
        dict set names [string map {\\\[ \[ \\\] \]} $pin] $name
    }
    return $names
}

set names [dict create func [file tail $::env(SDC_FILE)] shift [file tail $::env(SHIFT_SDC_FILE)]]
foreach mode {func shift} {
    set path [file join $::env(DRAFT_DIR) [dict get $names $mode]]
    set file [open $path]
    dict set texts $mode [read $file]
    close $file
    read_view $mode $path
}

# Each port that OpenSTA times with more slack than the block's own constraints give is moved by the difference,
# rounded up to 0.01 ps: input and output -max delays up for setup, -min delays down for hold.
set moved {}
set failed 0
foreach mode {func shift} {
    set_mode $mode
    set text [dict get $texts $mode]
    set delays [port_delays $mode $text]
    set bounds [port_bounds $text]
    set pins [references $text]
    set lines {}
    dict for {name row} [dict get $block $mode] {
        set port [get_ports $name]
        foreach check {setup hold} own $row kind {max min} {
            if {$own eq "-"} continue
            set here [slack $mode $port $check]
            if {$here eq "-"} {
                puts "VIEW SDC FAIL: $name has no $check path in OpenSTA in the $mode view, one with the block's constraints"
                incr failed
                continue
            }
            if {$here <= $own} continue
            set step [expr {ceil(($here - $own) * 100 - 1e-6) / 100.0}]
            set sign [expr {$kind eq "max" ? 1 : -1}]
            set found [lsearch -all -inline -index 1 [expr {[dict exists $delays $name] ? [dict get $delays $name] : {}}] $kind]
            if {[llength $found]} {
                set add [expr {[llength [lsort -unique [lmap delay [dict get $delays $name] {lindex $delay 2}]]] > 1 ? " -add_delay" : ""}]
                foreach delay $found {
                    lassign $delay direction - clock reference value
                    set words [list -clock $clock]
                    if {$reference ne ""} {
                        if {![dict exists $pins $reference]} {
                            puts "VIEW SDC FAIL: $name counts from $reference, which the $mode view names by no variable"
                            exit 1
                        }
                        lappend words -reference_pin \$[dict get $pins $reference]
                    }
                    set value [format %.2f [expr {$value + $sign * $step}]]
                    dict lappend lines [list set_${direction}_delay "[join $words] -$kind $value$add"] $name
                }
            } elseif {$kind eq "max" && [dict exists $bounds $name]} {
                lassign [dict get $bounds $name] options value side
                set value [format %.2f [expr {$value - $step}]]
                dict lappend lines [list set_max_delay "$options $value -$side"] $name
            } else {
                puts "VIEW SDC FAIL: $name $check in the $mode view is bounded by neither a port delay nor a set_max_delay of its own"
                incr failed
                continue
            }
            lappend moved [list $mode $name $check $own $here $step]
        }
    }
    if {[dict size $lines] == 0} {
        dict set outputs $mode $text
        continue
    }
    set section [list "" \
        "# ports moved for OpenSTA" \
        "# The router that timed the block treats the inputs of one gate that share a net as switching together, while" \
        "# OpenSTA times them one at a time and can read more slack on such a path. The two delay calculations also differ" \
        "# by a fraction of a picosecond. Each port below is moved by the slack that OpenSTA reads above the block's own" \
        "# constraints, rounded up to 0.01 ps, so that neither timer reads more slack at a port than those constraints give."]
    foreach key [lsort [dict keys $lines]] {
        lassign $key command words
        set rows [list "$command $words \[get_ports \{"]
        foreach port [lsort -dictionary [dict get $lines $key]] {
            if {[string length [lindex $rows end]] + [string length $port] > 116} {
                lset rows end [string trimright [lindex $rows end]]
                lappend rows "    "
            }
            lset rows end "[lindex $rows end]$port "
        }
        lappend section "[string trimright [join $rows \n]]\}\]"
    }
    dict set outputs $mode "[string trimright $text \n]\n[join $section \n]\n"
}
if {$failed} {
    exit 1
}

puts [format "%-5s %-20s %-5s %10s %10s %6s" mode port check block opensta moved]
foreach row $moved {
    puts [format "%-5s %-20s %-5s %10.3f %10.3f %6.2f" {*}$row]
}
puts "[llength $moved] port slacks moved"

# The moved views are read back into modes of their own, and each moved port has to lose its excess in OpenSTA.
foreach mode {func shift} {
    set path [file join $::env(VIEW_DIR) [dict get $names $mode]]
    set file [open $path.new w]
    puts -nonewline $file [dict get $outputs $mode]
    close $file
    read_view final_$mode $path.new
}
set largest -Inf
foreach row $moved {
    lassign $row mode name check own here step
    set_mode final_$mode
    set now [slack final_$mode [get_ports $name] $check]
    if {$now eq "-" || $now > $own + 1e-3 || abs($now - ($here - $step)) > 0.01} {
        puts "VIEW SDC FAIL: $name $check in the moved $mode view: $now ps, expected [format %.3f [expr {$here - $step}]] ps"
        incr failed
        continue
    }
    set largest [expr {max($largest, $now - $own)}]
}
if {$failed} {
    exit 1
}
if {[llength $moved]} {
    puts [format "moved views: every moved port at most 0.001 ps above the block's slack in OpenSTA (largest excess %.4f ps)" \
        $largest]
}
foreach mode {func shift} {
    set path [file join $::env(VIEW_DIR) [dict get $names $mode]]
    file rename -force $path.new $path
}
