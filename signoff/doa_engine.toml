include = "signoff/doa_engine.limits.toml"
design = "design.json"
patience = 2

# the flow's folder; another build is judged with -D build=FOLDER
[vars]
build = "build/flow"

[files]
synth = "$build/1_synth.v"
def = "$build/12_final.def"
gds = "$build/doa_engine.gds"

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

# the lane-to-bank wiring of four lanes, planted at three lanes, must fail the bench
[[fault]]
patch = "tests/faults/lane_bank_parity.patch"
fails = "bench"

# lane 2 taking bin 128 in the last solve round, which wraps to bin 0 (design review S7), must fail the bench
[[fault]]
patch = "tests/faults/last_round_bin.patch"
fails = "bench"

# the solve without its three guards against bin 128, the full form of design review S7, must fail the bench
[[fault]]
patch = "tests/unit/solve_bin128.patch"
fails = "bench"

# the batch count restarted by reg_rst_n alone, which the interface keeps away from it, must fail the bench
[[fault]]
patch = "tests/faults/count_reg_reset.patch"
fails = "bench"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched into eight chains after global placement"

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
