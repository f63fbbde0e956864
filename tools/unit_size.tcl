set results $::env(SYNTH_RESULTS)
set_thread_count $::env(NUM_CORES)

read_liberty {*}$::env(SYNTH_LIBS)
read_liberty {*}$::env(SYNTH_MACRO_LIBS)
set_dont_use $::env(SYNTH_DONT_USE)

# every module keeps its border but logic is optimised across it, so the netlist matches the flat one cell for cell
set_keep_hierarchy -all -across
read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_RTL)

set_reset_inputs {rst_n reg_rst_n}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# the constraints name cells by their flattened names; kept modules need / between the levels, or the crossing
# bounds match nothing and the build differs from the flat one
set in [open $::env(SYNTH_SDC)]
set constraints [read $in]
close $in
set out [open $results/unit_size.sdc w]
foreach line [split $constraints \n] {
  if {[string match *get_cells* $line]} {
    regsub -all {([a-z_0-9])\.([a-z_])} $line {\1/\2} line
  }
  puts $out $line
}
close $out
read_sdc -read_dir /opt/signoff $results/unit_size.sdc

set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set_dont_touch [get_cells -hierarchical *u_bypass]

synthesize -effort max

report_results > $results/unit_size_results.txt
report_cell_usage > $results/unit_size_cells.txt
write_netlist -flat -paths $results/unit_size.v
