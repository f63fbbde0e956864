# doa_engine: the specification's limits for the block, signed off on ASAP7

kind = "block"
kit = "asap7"

# planned size of the statement of work, about 50,000 cells
cells = 50000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# estimated macro power for the static drop analysis
[power.macro_mw]
fakeram_256x128 = 2.0
fakeram7_128x64 = 0.8
fakeregfile_128x64 = 0.8

# clocks, by mode

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.938
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk", "reg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# snapshot stream, west edge
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.610]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# result stream, east edge
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# register port, south edge, on reg_clk
[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr", "reg_wdata", "reg_ack", "reg_err", "reg_rdata"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# interrupt, south edge, on clk
[[timing.port]]
name = ["irq"]
modes = ["func"]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# clocks, resets and test controls in the functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# every port in scan shift at 100 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# throughput: cycles per iteration times lanes, from the workload run's FIGURE lines
[[goal]]
figure = "iteration_lane_cycles"
value = "bench_iteration_cycles * bench_lanes"
max = 42000

# outline fixed at RTL freeze: the die of the 1.4:1 core that 53% utilization gives
# (193.536 x 138.240 um core and 2.16 um on each side, 197.856 x 142.560 um, 28,206.4 um2, for the RTL of release 1.1);
# an ECO keeps this outline, and a netlist frozen again later gets its own, which must lie within it
[[goal]]
figure = "die_area_um2"
max = 28207
