
# deliberate faults for the accumulator report: 600 ps of setup uncertainty, a multicycle path into lane 1, a false
# path into bit 5 of lane 2, and a hold false path from the term registers that feed lane 0
set_clock_uncertainty -setup 600 [get_clocks clk]
set_multicycle_path 2 -setup -to [get_pins {u_core.u_lanes.g_lane\[1\].u_lane.u_accumulator.acc_re_q*/D}]
set_false_path -to [get_pins {u_core.u_lanes.g_lane\[2\].u_lane.u_accumulator.acc_im_q\[5\]*/D}]
set_false_path -hold -from [get_cells {u_core.u_lanes.g_lane\[0\].u_lane.term_im_sum_q*}]
