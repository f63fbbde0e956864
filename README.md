# doa_engine

doa_engine is an iterative adaptive angle-of-arrival engine for the ASAP7 kit. It takes array snapshots on an AXI4-Stream input, forms the covariance of each cell, factors it by LDL^H with diagonal loading and a pivot floor, solves for the amplitude and power of every dictionary bin, and streams the results out. Three complex multiply-accumulate lanes share the work of every phase. A register port in its own clock domain loads the dictionary and sets the configuration. The block is a hard macro with six SRAMs, clocked at 1,066 MHz (938 ps).

![layout](doc/layout.png)

## Releases

Release 1.4 adds the interrupt line test, irq_test at IRQ_ENABLE[15] (written only with the key 0xA5 in bits 31:24;
irq is 1 while it is set), as a metal-only ECO on the release 1.3 layout: 14 spare gates and one spare flop of 1.3,
new wiring on M2 to M7, and no cell added, removed, moved or resized (eco/irq_test/README.rst). `make signoff`
rebuilds the 1.3 layout, checks that its routed DEF is the 1.3 release layout (sha256 ce2d5c8b...2eb69), builds the
ECO on it and signs off both configurations, doa_engine and doa_engine_eco, with every own check. Its release run is
`make SIGNOFF_ARGS=--release signoff` from a clean clone with build linked to an empty folder (run record Release 1.4).
Release 1.4 is commit 9bae4a9 (tag v1.4); later commits hold its records.

Release 1.4 is signed off. Its release run, `make SIGNOFF_ARGS=--release signoff` on a clean clone of commit 9bae4a9
beside the specification's lock with build linked to an empty folder, rebuilt the 1.3 release layout byte for byte,
built the ECO on it and ended in "SIGNOFF PASS doa_engine: 30 passed" and "SIGNOFF PASS doa_engine_eco: 31 passed"
with every own check passing and exit status 0, in 2 hours 25 minutes on eight threads (run record Release 1.4). CI on
a clean clone of 9bae4a9 with an empty home folder: "ci: 24 passed, 0 failed" in 23 minutes with CI_CORES=4. The
table gives the figures of that run, the ECO layout's beside the rebuilt 1.3 layout's in brackets, and the ECO stage's
own reports where named.

| Release 1.4 against 1.3 | Target | ECO layout (release 1.3) | Source |
|---|---|---|---|
| Cells added / removed / moved / resized | 0 each | 0 / 0 / 0 / 0 | sign-off frozen and goals checks, DEF comparison of the ECO stage, release run |
| Nets rerouted | at most 42 (derived in signoff/doa_engine_eco.toml) | 42: 15 new nets, 19 base nets that gain or lose a pin, 6 tie nets of the used spares, the tied inverter's output net and one untouched neighbour (_023409_), as the bound's derivation counts them | sign-off frozen check, release run; ECO stage report |
| Supply layers V7, M8, V8, M9 | unchanged | 0 changes on each; 1,675 shapes, the same | sign-off frozen check, DEF comparison of the ECO stage, release run |
| Setup at SS, func / shift | at most 5 ps below 1.3 | +21.0 / +736.0 ps (+20.0 / +736.0) | sign-off slack, release run |
| Setup at FF, func | at most 5 ps below 1.3 | +169.6 ps (+168.8) | sign-off slack, release run |
| Hold at FF, func / shift | at most 5 ps below 1.3 | +10.7 / +10.7 ps (+10.7 / +10.7) | sign-off slack, release run |
| Hold at SS, func / shift | at most 5 ps below 1.3 | +27.9 / +27.9 ps (+27.9 / +27.9) | sign-off slack, release run |
| irq output, setup / hold at SS | budget of 375 ps met | +350.4 / +150.1 ps (+353.6 / +149.3) | sign-off slack, release run |
| Accumulator feedback paths | unchanged in every lane | every lane one cycle, worst +80.1 ps (+80.1) | views/accumulator_paths.txt, release run |
| Power at the workload, estimate | recorded | 34.823 mW (34.820) | sign-off power, release run |
| IR drop, VDD / VSS, estimate | at most 3% | 0.76% / 0.78% (0.76% / 0.78%) | sign-off ir check, release run |
| Sign-off | SIGNOFF PASS, both | SIGNOFF PASS doa_engine_eco, 31 passed (SIGNOFF PASS doa_engine, 30 passed), release bars, every own check passed (9bae4a9) | runs/release_1.4.rst, runs/signoff_excerpt_eco.txt, runs/signoff_excerpt.txt |
| Spares used | from the 1.3 groups | 15: groups 11 (3), 12 (9 and the flop), 6 (2), 21 (1); farthest pin 45.3 um | eco/irq_test/README.rst |
| New flop's clock | hold at FF, skew | clknet_leaf_130_clk (irq's leaf), 118.0 ps at FF against 115.2 to 120.0 ps of its partners | eco/irq_test/README.rst |
| LEF abstract | equal to 1.3 | identical, sha256 8e9aff2e...7606 | views of the release run |
| Routed DEF of the base | the 1.3 release layout | sha256 ce2d5c8b...2eb69, equal | base layout check, release run |
| Proof of the change before routing | exit 0 | PROOF PASS, 34,774 of 34,774 points; fails with one gate wrong | make eco-proof, eco-netlist-proof |

Release 1.3 is a new full layout at release 1.2's function: the batch interrupt is in the base RTL, each register
file port has its own clock gate, the SRAMs are clocked from taps higher in the clock tree so that few hold buffers
end at their inputs, 910 spare cells stand in 35 groups for metal-only changes, and the views' constraints time in
OpenSTA as the block's own. The outline, pins and LEF abstract are those of release 1.2. Its release run is
`make SIGNOFF_ARGS=--release signoff` from a clean clone of commit 3305220, with build linked to an empty folder (run
record Release 1.3):

    git clone REPOSITORY doa_engine && cd doa_engine && git checkout 3305220
    ln -s /path/to/empty/folder build
    make SIGNOFF_ARGS=--release signoff

Release 1.3 is signed off: the release run of 3305220 ended in "SIGNOFF PASS doa_engine: 30 passed" with every own check passing and exit status 0, in 69 minutes. An earlier release run, of 26df994, had failed gate-level simulation on a model assertion at time zero, which 3305220 fixes without touching the layout's sources (run record Release 1.3).

The target builds every stage from synthesis to GDS and the hand-off views (build/flow/views), runs the sign-off
command on the layout and then the project's own checks, and passes only when all of them pass.

Releases rebuild and sign off from a clean clone with the same commands after `git checkout` of their commit:
release 1.4 is commit 9bae4a9 (tag v1.4; its `make signoff` builds the 1.3 layout and the irq_test ECO on it),
release 1.3 is commit 3305220 (tag v1.3), release 1.2 is commit f635141 (tag v1.2; its `make signoff` builds the 1.1 layout and the batch interrupt ECO on it),
release 1.1 is commit 3536188 (tag v1.1) and release 1.0 is commit ba33bc8 (tag v1.0, whose signed-off content is
commit 5770378).

## Targets and measured results

The 1.3 figures come from the release run of 1.3 (runs/release_1.3.rst) except where a row names another source,
with release 1.2's figure in brackets (its ECO layout, runs/release_1.2.rst). Timing is in the func mode with 5%
derate and the clock uncertainty unless a row says shift.

| Target of the statement of work | Target | Measured, release 1.3 (release 1.2) | Source |
|---|---|---|---|
| Core clock | 938 ps, both modes signed off | 938 ps | sign-off slack check |
| Setup at SS, func / shift | >= 0, at most 10 ps below 1.2 | +20.0 ps (at the s_axis_* inputs) / +736.0 ps (+25.1 / +701.1) | sign-off slack check |
| Hold at FF, func / shift | >= 0, at most 10 ps below 1.2 | +10.7 ps / +10.7 ps, at a reg_wdata input (+9.7 / +6.6) | sign-off slack check |
| Hold at SS, func / shift | >= 0 | +27.9 ps / +27.9 ps (+32.9 / +31.9) | sign-off slack check |
| West port budget, s_axis_* | 610 ps | input +22.1 ps setup, +32.3 ps hold; output +82.9 ps setup, +61.2 ps hold (+67.0, +8.9; +67.3, +63.5) | views/port_budgets.txt |
| East port budget, m_axis_* | 420 ps | input +178.6, +31.1; output +231.8, +31.6 (+134.2, +11.1; +267.0, +28.0) | views/port_budgets.txt |
| South port budget, register port on reg_clk | 2.5 ns | input +2,331.8, +12.0; output +2,271.3, +47.1 (+2,210.0, +12.9; +2,313.2, +39.4) | views/port_budgets.txt |
| South port budget, irq | 375 ps | output +321.7 ps setup, +45.3 ps hold (+310.6, +57.5) | views/port_budgets.txt |
| Timing models against the routed design | never more optimistic | within 1 ps at every budgeted port (port check of the views) | runs/model_optimism.rst |
| Hand-off constraints in OpenSTA | every port slack within 1 ps of the block's or lower; every shift clk port timed | at most 0.04 ps above the block in OpenSTA and in the router, all 333 shift ports timed (1.2: up to 32 ps higher, 279 shift ports untimed) | views timing check, runs/view_constraints.rst |
| Outline and abstract | the 1.2 die, pins and pin shapes | die 197.856 x 142.560 um, 28,206 um2; LEF identical to 1.2's | sign-off goals, runs/lef_comparison.rst |
| Utilization | at most 65% | 61.2% of the core by standard cells, spares and macros (60.9%) | own utilization check |
| Signal and supply layers | signals to M7, supplies to M9 | no net above M7, grid on M9 | sign-off routing check |
| IR drop, VDD / VSS | at most 3% | 0.76% / 0.78% (0.72% / 0.81%), static, supplies over the M9 pins | sign-off ir check |
| SLVT share | at most 32% | 6.3% of the standard cells (4.3%) | own SLVT check |
| Cells, synthesized | about 50,000 in the statement of work; 60,000 for release 1.1 | 61,241 (61,129 for the patched RTL) | sign-off size check |
| Cells, placed | | 70,697 standard cells with the spares, 12,273.6 um2 (70,214) | flow/additions.py |
| Spare cells | at least 1% of the placed cells, every cell within 25 um of a complete group | 910 in 35 groups, 1.29% of the placed cells; farthest cell 23.0 um, median 13.1 um (none) | own spare check |
| Hold buffers, all / at SRAM inputs | at most 930 at SRAM inputs | 2,277 / 217 (3,153 / 1,866) | flow/additions.py, make sram-report |
| SRAM read / write setup at SS, gate enable setup | recorded | +592.2 / +80.0 / +96.1 ps (+561.6 / +30.4 / +75.3) | make sram-report, reports/clock_gates.txt |
| Throughput | iteration cycles x lanes <= 42,000 | 13,187 x 3 = 39,561 | bench FIGURE lines, sign-off goals |
| Accumulator feedback paths | every lane closes in one cycle, no exception | 6 registers of 48 bits, 1,176 paths each, worst +80.1 ps (+55.0) | views/accumulator_paths.txt |
| Power, workload at TT | at most 51.3 mW | 34.8 mW; register file macros 1.12 mW against 1.95, spares 1 uW (35.3 mW), an estimate because the SRAM views are typical only | sign-off power check, runs/register_file_gates.rst |
| Router DRC, kit DRC, LVS | clean | clean | sign-off routing, drc and lvs checks |
| Mutants, all modules / control | 26 of 30 / 14 of 20 | 26 of 30 / 17 of 20 (26 of 30 / 17 of 20) | sign-off mutants check |
| CI | about 20 minutes | 21 passed, 0 failed, in 22.8 minutes with CI_CORES=4 beside the release run (3305220) | bash .ci/run |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 passed, with the release bars; every own check passed (3305220) | runs/release_1.3.rst (runs/signoff_excerpt.txt now holds the release 1.4 run of the same layout) |

Paths that touch the SRAMs are timed on their typical-only views, so their slack, the power and the timing models are
estimates.

## Closed and open

Closed in release 1.4 (release run of 9bae4a9, SIGNOFF PASS for both configurations): the interrupt line test as a patch with its bench
tests, interface text and planted fault (eco/irq_test/); the change drawn on spares and proved before routing, on the
final netlist by the layout stage and on the synthesized netlist in CI; the routed ECO with no cell added, removed,
moved or resized and the supply layers unchanged; used spares told by their connections in every script that knew
spares by name (design review K4); the ECO plan reviewed independently (design review I1 to I8, K1 to K4); the cause
of the s_axis hold padding traced (runs/s_axis_hold.rst); the ECO's LEF abstract equal to 1.3's; the ECO configuration's rows in runs/signoff.csv.

Closed in release 1.3: the base RTL holds the batch interrupt and a clock gate for each register file port; the
SRAM-input hold buffers fixed at their cause; spare cells; view constraints that OpenSTA times as the block does
(release notes 1.3).

Open:

- Size. The RTL synthesizes to 61,241 cells, 22% above the statement of work's 50,000 and above the 1.1 target of
  60,000 (runs/register_polarity.rst has the attempts of 1.1).
- The s_axis_* inputs set the base's worst setup (+20.0 ps). The cause is traced (the flow's stages read the
  constraints before the parasitics and pick another reference register than sign-off), and a trial of the fix gave
  +30.7 ps there; it waits for the next base layout, since 1.4 keeps the 1.3 base.
- key_b of the ECO takes a NAND3 44.7 um from its farthest pin where the review proposed cells of the nearer group
  (design review I8), and after the change the farthest standard cell from an unused NAND3, NOR2, NOR3 or OAI21 is
  about 44 um. The nets_rerouted bound of 42 has no margin: the release run counted 42, so a change to the router's choices
  that moves one more untouched net fails the goal.
- The clock tree stage picks each SRAM tap on placement estimates and steps no gate back after the others hang
  (design review C6).
- No mutant of the sign-off draw falls in the batch logic.
- The view constraints are exact at SS setup and FF hold; at FF setup and SS hold their outputs read more slack than
  the block's constraints.
- Typical-only SRAM views behind every SRAM path, the power and the IR drop; no layout at four lanes, no gate-level
  simulation with delays and no ATPG.

## Use

    bash .ci/run          # test command: model, bench, mutants, coverage, port check, flow through placement, checks
    make views            # flow to GDS and the views in build/flow/views
    make sram-report      # SRAM paths, clock arrivals and hold buffers of the routed design
    make signoff          # base and ECO layouts, the sign-off command on both and the project's own checks
    make eco-views        # the release 1.4 ECO on the base layout and its views in build/eco/flow (eco/irq_test/README.rst)
    make eco-signoff      # sign-off of the ECO layout (doa_engine_eco) and the project's checks on it
    make ECO_PATCH=FILE eco-delta   # the logic of an RTL change, proved against the base netlist (eco/README.rst)

Required tools: the machine's `signoff` command, which is the project's sign-off, OpenROAD with OpenSTA, and the synthesis, router, simulator and equivalence tools named in tools/README.rst with their versions and the step each one runs. Make `build` a link to a folder outside the checkout before a run. A clean `make signoff` took 69 minutes on eight threads in the release run of 1.3 (runs/release_1.3.rst).

## Contents

- doc/: specification, interface, number formats, design review, integration notes, release notes
- rtl/, models/: RTL, the lane tables and their generator, and the SRAM and cell models
- tb/, tests/: testbench, unit benches, the macro port check, cases from the reference model, sign-off faults
- model/: bit-exact reference model
- constraints/: SDC for the func and shift modes
- flow/: floorplan, power grid, placement, scan, clock tree, routing, hold repair on the routes and views
- checks/: the project's own checks (equivalence, scan shift, reset, Vt share, utilization, accumulator paths, spare cells, LEF read-back, port budgets of the timing models, view timing)
- tools/: tool-specific scripts, versions and the tool that runs each step
- eco/: the targets that prepare an ECO's logic: patched copy, patched synthesis and the proved delta
- signoff/: sign-off configurations, locked limits and the pending list
- runs/: run records, the runs table and the sign-off figures
