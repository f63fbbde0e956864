set results $::env(SYNTH_RESULTS)
set_thread_count $::env(NUM_CORES)

read_liberty {*}$::env(SYNTH_LIBS)
read_liberty {*}$::env(SYNTH_MACRO_LIBS)
set_dont_use $::env(SYNTH_DONT_USE)

read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_RTL)

# registers may go or be joined here, so that the record names those that are constants, copies or complements
set_reset_inputs {rst_n reg_rst_n}
set_register_policy free
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set_dont_touch [get_cells -hierarchical *u_bypass]

synthesize

report_results > $results/synth_results.txt
write_register_record -flat -relations $results/synth_registers.tsv
write_netlist -flat $results/synth.v
