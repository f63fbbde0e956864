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

# the register a variable refers to, with its distance from the mean arrival, as a comment and a plain get_pins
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
    }
    set escaped [string map {\[ \\\[ \] \\\]} $label]
    return [list \
        "# port delays on $clock count from this register, [format %.2f $offset] ps from the mean arrival of [join $means { and }]" \
        "set $name \[get_pins {$escaped}\]"]
}

# The constraints are written out as they apply to the routed block: the clock tree branch as taken, the SDC helper's
# reference registers by name, and each loop unrolled. Anything else that needs the SDC helper stops the script.
proc plain {mode text arrivals} {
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
        if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock]} {
            lassign [dict get $arrivals $mode $name] clock result
            if {"-reference_pin" in $result} {
                lappend out {*}[reference $mode $name $clock $result]
            }
            continue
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

set written {}
foreach mode {func shift} {
    set source [dict get $sources $mode]
    set file [open $source]
    set text [plain $mode [read $file] $arrivals]
    close $file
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
    set file [open $view.new w]
    puts $file $text
    close $file
    dict set written $mode $view
}

# The views are read back into modes of their own, and the timer has to hold the same constraints for them as for
# the block's own files.
foreach mode {func shift} {
    read_sdc -mode view_$mode [dict get $written $mode].new
    foreach {name own} [list $mode $mode view_$mode view] {
        set_mode $name
        write_sdc -no_timestamp $::env(VIEW_WORK)/constraints_${mode}_$own.sdc
    }
    set own [open $::env(VIEW_WORK)/constraints_${mode}_$mode.sdc]
    set view [open $::env(VIEW_WORK)/constraints_${mode}_view.sdc]
    set differ [expr {[read $own] ne [read $view]}]
    close $own
    close $view
    if {$differ} {
        puts "VIEW SDC FAIL: the timer holds other constraints for [file tail [dict get $written $mode]] than for\
            [file tail [dict get $sources $mode]]; compare $::env(VIEW_WORK)/constraints_${mode}_*.sdc"
        exit 1
    }
}

# the block's own constraints at the ports in the shift mode, as views/port_budgets.txt gives them for func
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
close $out

foreach view [dict values $written] {
    file rename -force $view.new $view
}
file rename -force $::env(SHIFT_REPORT).new $::env(SHIFT_REPORT)
