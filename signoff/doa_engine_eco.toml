include = "signoff/doa_engine_eco.limits.toml"
design = "build/eco/design.json"
patience = 2

# the ECO's folder; make eco-src writes the patched sources and their design description
[vars]
build = "build/eco/flow"

[files]
synth = "$build/1_synth.v"
def = "$build/12_final.def"
gds = "$build/doa_engine.gds"

# the release 1.3 layout that the metal-only ECO starts from, rebuilt by make from the 1.3 sources
[frozen]
start = "build/flow/12_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
except = ["spare_12_sdf_1"]
reason = "spare_12_sdf_1 is the spare scan flop that holds irq_test; its clock pin leaves the group's tie-low net for clknet_leaf_130_clk, the leaf of irq, so the tree gains one sink and nothing else changes in it"

[[mode]]
name = "func"
sdc = ["constraints/doa_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/doa_engine_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# the base's faults, planted in the patched copy
[[fault]]
patch = "build/eco/faults/lane_bank_parity.patch"
fails = "bench"

[[fault]]
patch = "build/eco/faults/last_round_bin.patch"
fails = "bench"

[[fault]]
patch = "build/eco/faults/solve_bin128.patch"
fails = "bench"

[[fault]]
patch = "build/eco/faults/count_reg_reset.patch"
fails = "bench"

# the ECO's own planted fault: the irq_test term in irq without the register's own reset (design review K2) must fail the bench
[[fault]]
patch = "eco/irq_test/faults/irq_term_without_reset.patch"
fails = "bench"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched into eight chains after global placement; the spare flop that holds irq_test is linked into chain 3 between two flops of its clock leaf"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches of the scan chains, where a chain passes from one leaf of the clock tree to the next and the link would keep less than twice the hold margin without one; each is open while the clock is low and holds the last bit of its leaf until the falling edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_frontend.cross_req", "u_reg_backend.cross_ack"]
reason = "request and acknowledge of the register port's four-phase handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_frontend.we_q", "u_reg_frontend.addr_q", "u_reg_frontend.wdata_q"]
reason = "held by the register front end until the acknowledge, and loaded in the core domain on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_backend.cross_err", "u_reg_backend.cross_rdata"]
reason = "set with the acknowledge and held until the next request, and loaded in the register domain on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through the reset synchronizer of each domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test_mode hands both resets to the tester past their synchronizers, and the tester holds them released while the chains shift"

# the ECO's own goals: a metal-only change adds, removes, moves and resizes no cell
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The bound counts the 15 new nets (14 gates and the flop's output) and the 19 base nets that gain or lose a pin
# (16 taps of base signals, the scan_en branch, the clock leaf and the scan link). It adds the 6 tie nets that the
# used spares leave in groups 6, 11, 12 and 21, the tied inverter's output net, which goes, and the one net that the
# change does not touch but the trial route moved (_023409_), so 15 + 19 + 6 + 1 + 1 = 42.
[[goal]]
figure = "nets_rerouted"
max = 42
