set results $::env(SYNTH_RESULTS)
set_thread_count $::env(NUM_CORES)

# slow corner, LVT first so that flops take it; macros last, since the first file sets the units
read_liberty {*}$::env(SYNTH_LIBS)
read_liberty {*}$::env(SYNTH_MACRO_LIBS)
set_dont_use $::env(SYNTH_DONT_USE)

read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_RTL)

# registers as written, so that the RTL check and the scan swap find them
set_reset_inputs {rst_n reg_rst_n}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# clock gates of the RTL stay, also those that are always open in some mode
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# each reset bypass is an AO22 kit cell and stays one, so that test_mode held low cuts the raw reset off in timing
# and in the crossing check; its output net stays free, so that synthesis can buffer its fanout
set_dont_touch [get_cells -hierarchical *u_bypass]

# five times the time of the default effort for about 5% fewer cells at the same slack estimate
synthesize -effort max -stages $results/stages

report_results > $results/synth_results.txt
report_cell_usage > $results/synth_cells.txt
report_checks -path_count 20 > $results/synth_paths.txt
write_register_record -flat $results/synth_registers.tsv
write_netlist -flat $results/synth.v
