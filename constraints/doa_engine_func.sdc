# times in ps, loads in fF

# clocks
create_clock -name clk -period 938 [get_ports clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test controls held off in the functional mode
set_case_analysis 0 [get_ports scan_en]
# test_mode low selects the synchronized resets
set_case_analysis 0 [get_ports test_mode]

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

# snapshot stream, west edge
set core [at_mean_arrival clk]
set snapshot_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser[*]}]
set_input_delay {*}$core -max 610 $snapshot_in
set_input_delay {*}$core -min 0 $snapshot_in
set_output_delay {*}$core -max 610 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_tready]

# result stream, east edge
set result_out [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*]}]
set_output_delay {*}$core -max 420 $result_out
set_output_delay {*}$core -min 0 $result_out
set_input_delay {*}$core -max 420 [get_ports m_axis_tready]
set_input_delay {*}$core -min 0 [get_ports m_axis_tready]

# interrupt, south edge
set_output_delay {*}$core -max 375 [get_ports irq]
set_output_delay {*}$core -min 0 [get_ports irq]

# register port, south edge
set host [at_mean_arrival reg_clk]
set register_in [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_out [get_ports {reg_ack reg_err reg_rdata[*]}]
set_input_delay {*}$host -max 2500 $register_in
set_input_delay {*}$host -min 0 $register_in
set_output_delay {*}$host -max 2500 $register_out
set_output_delay {*}$host -min 0 $register_out

# scan ports
# scan_en is held low here, so scan_in is never sampled and scan_out carries no shifted data; the bound keeps their wires short
set_max_delay -ignore_clock_latency 938 -from [get_ports {scan_in[*]}]
set_max_delay -ignore_clock_latency 938 -to [get_ports {scan_out[*]}]
# no shifted data, so no hold check either
set_false_path -hold -from [get_ports {scan_in[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# resets
# rst_n and reg_rst_n are asynchronous and reach only the clear pins of their reset synchronizers here, because
# test_mode is held low; the bound keeps each pin-to-synchronizer wire within one core clock cycle
set_max_delay -ignore_clock_latency 938 -from [get_ports {rst_n reg_rst_n}]
# a release near the clock edge is absorbed by each synchronizer's second stage, so no removal check applies
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# register port crossings
# four-phase request level from reg_clk into the first stage of its clk-domain synchronizer, within one core clock cycle
set_max_delay -ignore_clock_latency 938 -from [get_cells u_reg_frontend.cross_req*] -to [get_cells u_reg_backend.u_req_sync.meta_q*]
# the synchronizer absorbs the metastable window, so no hold check applies
set_false_path -hold -from [get_cells u_reg_frontend.cross_req*] -to [get_cells u_reg_backend.u_req_sync.meta_q*]
# write select, address and data settle a reg_clk cycle before the request rises and hold until the acknowledge; the
# bound keeps their skew to the request under one core clock cycle, well inside the two that its synchronizer takes
set_max_delay -ignore_clock_latency 938 -from [get_cells {u_reg_frontend.we_q* u_reg_frontend.addr_q* u_reg_frontend.wdata_q*}] \
    -to [get_cells {u_reg_backend.command_we_q* u_reg_backend.command_addr_q* u_reg_backend.command_wdata_q*}]
# held data: its capture never races its launch
set_false_path -hold -from [get_cells {u_reg_frontend.we_q* u_reg_frontend.addr_q* u_reg_frontend.wdata_q*}] \
    -to [get_cells {u_reg_backend.command_we_q* u_reg_backend.command_addr_q* u_reg_backend.command_wdata_q*}]
# acknowledge from clk into the first stage of its reg_clk-domain synchronizer, within one core clock cycle
set_max_delay -ignore_clock_latency 938 -from [get_cells u_reg_backend.cross_ack*] -to [get_cells u_reg_frontend.u_ack_sync.meta_q*]
# the synchronizer absorbs the metastable window, so no hold check applies
set_false_path -hold -from [get_cells u_reg_backend.cross_ack*] -to [get_cells u_reg_frontend.u_ack_sync.meta_q*]
# error and read data are set with the acknowledge and held until the next request, and reg_clk loads them two of its
# cycles later, once the acknowledge is synchronized; the bound keeps their skew to the acknowledge under one core clock cycle
set_max_delay -ignore_clock_latency 938 -from [get_cells {u_reg_backend.cross_err* u_reg_backend.cross_rdata*}] \
    -to [get_cells {u_reg_frontend.reg_err* u_reg_frontend.reg_rdata*}]
# held data: its capture never races its launch
set_false_path -hold -from [get_cells {u_reg_backend.cross_err* u_reg_backend.cross_rdata*}] \
    -to [get_cells {u_reg_frontend.reg_err* u_reg_frontend.reg_rdata*}]
