name,figure,value
doa_engine,bench_iteration_cycles,9942
doa_engine,bench_lanes,4
doa_engine,cell_area_um2,14207.3
doa_engine,core_area_um2,30203.2
doa_engine,die_area_um2,31744.7
doa_engine,excepted_endpoints,378
doa_engine,exceptions,26
doa_engine,hold_slack_ns,0.003557
doa_engine,iteration_lane_cycles,39768
doa_engine,max_delays_ns,0.938
doa_engine,period_ns,0.938
doa_engine,power_mw,58.4094
doa_engine,setup_slack_ns,0.031481
doa_engine,synth_cells,74983
doa_engine,timed_endpoints,73947
doa_engine,wire_length_um,560289
