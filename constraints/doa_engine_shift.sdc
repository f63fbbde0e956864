# times in ps, loads in fF

# clocks, both from their own ports at 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# scan shift: every flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# test_mode high hands the reset nets to the tester, past the synchronizers
set_case_analysis 1 [get_ports test_mode]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAM views are typical-only, so their cells carry twice the margin
foreach macro {fakeram_256x128 fakeram7_128x64 fakeregfile_128x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

source /opt/signoff/sdc.tcl

# every port of the clk domain, chains 0 to 6 among them
set core [at_mean_arrival clk]
set core_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser[*] m_axis_tready rst_n scan_en test_mode
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_out [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*] irq
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 5000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 5000 $core_out
set_output_delay {*}$core -min 0 $core_out

# every port of the reg_clk domain, chain 7 among them
set host [at_mean_arrival reg_clk]
set host_in [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] reg_rst_n scan_in[7]}]
set host_out [get_ports {reg_ack reg_err reg_rdata[*] scan_out[7]}]
set_input_delay {*}$host -max 5000 $host_in
set_input_delay {*}$host -min 0 $host_in
set_output_delay {*}$host -max 5000 $host_out
set_output_delay {*}$host -min 0 $host_out
# reg_rst_n also resets the clk-domain half of the register handshake
set_input_delay {*}$core -max 5000 -add_delay [get_ports reg_rst_n]
set_input_delay {*}$core -min 0 -add_delay [get_ports reg_rst_n]

# register port crossings, as in the functional mode: the clocks stay asynchronous while the chains shift
# four-phase request level from reg_clk into the first stage of its clk-domain synchronizer, within one core clock cycle
set_max_delay -ignore_clock_latency 938 -from [get_cells u_reg_frontend.cross_req*] -to [get_cells u_reg_backend.u_req_sync.meta_q*]
# the synchronizer absorbs the metastable window, so no hold check applies
set_false_path -hold -from [get_cells u_reg_frontend.cross_req*] -to [get_cells u_reg_backend.u_req_sync.meta_q*]
# write select, address and data settle a reg_clk cycle before the request rises and hold until the acknowledge
set_max_delay -ignore_clock_latency 938 -from [get_cells {u_reg_frontend.we_q* u_reg_frontend.addr_q* u_reg_frontend.wdata_q*}] \
    -to [get_cells {u_reg_backend.command_we_q* u_reg_backend.command_addr_q* u_reg_backend.command_wdata_q*}]
# held data: its capture never races its launch
set_false_path -hold -from [get_cells {u_reg_frontend.we_q* u_reg_frontend.addr_q* u_reg_frontend.wdata_q*}] \
    -to [get_cells {u_reg_backend.command_we_q* u_reg_backend.command_addr_q* u_reg_backend.command_wdata_q*}]
# acknowledge from clk into the first stage of its reg_clk-domain synchronizer, within one core clock cycle
set_max_delay -ignore_clock_latency 938 -from [get_cells u_reg_backend.cross_ack*] -to [get_cells u_reg_frontend.u_ack_sync.meta_q*]
# the synchronizer absorbs the metastable window, so no hold check applies
set_false_path -hold -from [get_cells u_reg_backend.cross_ack*] -to [get_cells u_reg_frontend.u_ack_sync.meta_q*]
# error and read data are set with the acknowledge and held until the next request, within one core clock cycle
set_max_delay -ignore_clock_latency 938 -from [get_cells {u_reg_backend.cross_err* u_reg_backend.cross_rdata*}] \
    -to [get_cells {u_reg_frontend.reg_err* u_reg_frontend.reg_rdata*}]
# held data: its capture never races its launch
set_false_path -hold -from [get_cells {u_reg_backend.cross_err* u_reg_backend.cross_rdata*}] \
    -to [get_cells {u_reg_frontend.reg_err* u_reg_frontend.reg_rdata*}]
