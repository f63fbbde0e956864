name,figure,value
doa_engine,bench_iteration_cycles,13187
doa_engine,bench_lanes,3
doa_engine,cell_area_um2,12409
doa_engine,core_area_um2,26754.4
doa_engine,die_area_um2,28206.4
doa_engine,excepted_endpoints,378
doa_engine,exceptions,26
doa_engine,hold_slack_ns,0.013028
doa_engine,iteration_lane_cycles,39561
doa_engine,max_delays_ns,0.938
doa_engine,period_ns,0.938
doa_engine,power_mw,34.8244
doa_engine,setup_slack_ns,0.02755
doa_engine,synth_cells,62145
doa_engine,timed_endpoints,70825
doa_engine,wire_length_um,510616
doa_engine_eco,bench_iteration_cycles,13187
doa_engine_eco,bench_lanes,3
doa_engine_eco,cell_area_um2,12273.6
doa_engine_eco,core_area_um2,26754.4
doa_engine_eco,die_area_um2,28206.4
doa_engine_eco,excepted_endpoints,378
doa_engine_eco,exceptions,26
doa_engine_eco,hold_slack_ns,0.010669
doa_engine_eco,iteration_lane_cycles,39561
doa_engine_eco,max_delays_ns,0.938
doa_engine_eco,period_ns,0.938
doa_engine_eco,power_mw,34.8234
doa_engine_eco,setup_slack_ns,0.020983
doa_engine_eco,synth_cells,61482
doa_engine_eco,timed_endpoints,69929
doa_engine_eco,wire_length_um,497611
