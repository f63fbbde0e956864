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

# the release 1.1 layout that the ECO starts from
[frozen]
start = "build/flow/12_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# the base cells removed with the old read multiplexer and interrupt cone (64 synthesized cells and 12 of repair, the
# list of build/eco/flow/removed.txt), and the 18 new registers, which join leaves of the clock tree
except = [
    "_070387_", "_070388_", "_070389_", "_070390_", "_070395_", "_070396_", "_070397_", "_070398_", "_070399_",
    "_071244_", "_073867_", "_073886_", "_073887_", "_073888_", "_073889_", "_073892_", "_073894_", "_073895_",
    "_073896_", "_073900_", "_074185_", "_074191_", "_074282_", "_074385_", "_074398_", "_074399_", "_074440_",
    "_074441_", "_074442_", "_074446_", "_075162_", "_075164_", "_075170_", "_075171_", "_075172_", "_075173_",
    "_075212_", "_075365_", "_075366_", "_075367_", "_075368_", "_075484_", "_084157_", "_085808_", "_085809_",
    "_085810_", "_086698_", "_086870_", "_086871_", "_087089_", "_087092_", "_087103_", "_087152_", "_087173_",
    "_087174_", "_087321_", "_094744_", "_094745_", "_094854_", "_095122_", "_095123_", "_095733_", "_101341_",
    "_101678_", "rebuffer4919", "rebuffer4920", "rebuffer4963", "rebuffer4967", "rebuffer4994", "rebuffer6981",
    "rebuffer6982", "rebuffer6985", "rebuffer6987", "rebuffer7209", "remap6628", "remap6629",
    "u_reg_backend.batch_q*", "u_reg_backend.batch_count_q*", "u_reg_backend.sticky_q*4*", "u_reg_backend.irq_enable_q*4*",
]
reason = "the removed cells drove only the data of the read-back registers and of irq, whose cones the ECO replaces with the patched netlist's; the 18 new registers (BATCH, the batch count, STATUS.batch_done and its enable) are new sinks on existing leaves of the clk tree (six in the 1.2 layout), at most four on a leaf"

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

# the batch count restarted by reg_rst_n alone, which the interface keeps away from it, must fail the bench
[[fault]]
patch = "eco/batch_interrupt/faults/count_reg_reset.patch"
fails = "bench"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched into eight chains after global placement; the ECO's registers are scan flops stitched into the chain of their clock leaf"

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

# the ECO's own goals
[[goal]]
figure = "cells_moved"
max = 0

# the patched synthesis spent 270 cells on the change (61,135 against 60,865 synthesized cells); the ECO may add that
# and 5% for the buffers that the layout needs
[[goal]]
figure = "cells_added"
max = 284

[[goal]]
figure = "nets_rerouted"
