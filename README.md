# doa_engine

doa_engine is an iterative adaptive angle-of-arrival engine for the ASAP7 kit. It takes array snapshots on an AXI4-Stream input, forms the covariance of each cell, factors it by LDL^H with diagonal loading and a pivot floor, solves for the amplitude and power of every dictionary bin, and streams the results out. Three complex multiply-accumulate lanes share the work of every phase. A register port in its own clock domain loads the dictionary and sets the configuration. The block is a hard macro with six SRAMs, clocked at 1,066 MHz (938 ps).

![layout](doc/layout.png)

## Releases

Release 1.2 is release 1.1 with a batch interrupt added by an ECO on the 1.1 layout (BATCH at 0x0009,
STATUS.batch_done and IRQ_ENABLE[12], in doc/interface.rst). It is signed off: commit f635141 signs off with the sign-off command's release bars from a clean clone, with build
linked to an empty folder, both configurations ending in SIGNOFF PASS (run record Release 1.2):

    git clone REPOSITORY doa_engine && cd doa_engine && git checkout f635141
    ln -s /path/to/empty/folder build
    make SIGNOFF_ARGS=--release signoff

The 1.1 RTL, constraints and flow scripts are unchanged, so `make signoff` rebuilds the 1.1 layout and runs its
sign-off (configuration doa_engine), then applies the patch in eco/batch_interrupt to a copy, builds the ECO on the
routed 1.1 database and runs the ECO's sign-off (configuration doa_engine_eco, with its [frozen] table). The target
passes only when both end in SIGNOFF PASS and every own check passes on both layouts. The hand-off views of the
release are those of the ECO layout, in build/eco/flow/views (`make eco`), and their constraints are plain SDC.

Release 1.1 is commit 3536188 (tag v1.1) and release 1.0 is commit ba33bc8 (tag v1.0, whose signed-off content is
commit 5770378). Each rebuilds and signs off from a clean clone with the same commands after `git checkout` of its
commit.

## Targets and measured results

The 1.2 figures are those of the ECO layout, from the release run of 1.2 (runs/release_1.2.rst) except where a row
names another source, with release 1.1's figure in brackets. Timing is in the func mode with 5% derate and the clock
uncertainty unless a row says shift.

| Target of the statement of work | Target | Measured, release 1.2 (release 1.1) | Source |
|---|---|---|---|
| Core clock | 938 ps, both modes signed off | 938 ps | sign-off slack check |
| Setup at SS, func / shift | >= 0 | +25.1 ps / +701.1 ps (+25.2 / +701.0) | sign-off slack check |
| Hold at FF, func / shift | >= 0 | +9.7 ps / +6.6 ps, both at input ports (+8.7 / +7.7) | sign-off slack check |
| Hold at SS, func / shift | >= 0 | +32.9 ps / +31.9 ps (+32.6 / +33.1) | sign-off slack check |
| West port budget, s_axis_* | 610 ps | input +67.0 ps setup, +8.9 ps hold; output +67.3 ps setup, +63.5 ps hold (+66.7, +8.9; +67.6, +63.4) | views/port_budgets.txt |
| East port budget, m_axis_* | 420 ps | input +134.2 ps setup, +11.1 ps hold; output +267.0 ps setup, +28.0 ps hold (+133.9, +11.5; +267.4, +27.9) | views/port_budgets.txt |
| South port budget, register port on reg_clk | 2.5 ns | input +2,210.0 ps setup, +12.9 ps hold; output +2,313.2 ps setup, +39.4 ps hold (+2,210.1, +12.9; +2,313.8, +39.4) | views/port_budgets.txt |
| South port budget, irq | 375 ps | output +310.6 ps setup, +57.5 ps hold (+310.9, +57.4) | views/port_budgets.txt |
| Timing models against the routed design | never more optimistic | within 1 ps at every budgeted port (port check of the views) | runs/model_optimism.rst |
| Hand-off constraints | readable without the sign-off command | plain SDC; the views alone give the block's 28 port slacks within 0.05 ps | runs/view_constraints.rst |
| Outline | the 1.1 die, at most 28,207 um2 | die 197.856 x 142.560 um, 28,206 um2, unchanged | sign-off goals, frozen check |
| Utilization | at most 65% | 60.9% of the core by standard cells and macros (60.8%) | own utilization check |
| Signal and supply layers | signals to M7, supplies to M9 | no net above M7, grid on M9 | sign-off routing check |
| IR drop, VDD / VSS | at most 3% | 0.72% / 0.81% (0.72% / 0.81%), static, supplies over the M9 pins | sign-off ir check |
| SLVT share | at most 32% | 4.3% of the standard cells (4.3%) | own SLVT check |
| Cells, synthesized | about 50,000 in the statement of work; 60,000 for release 1.1 | 61,129 for the patched RTL (60,859) | sign-off size check |
| Cells, placed | | 70,214 standard cells without taps and fill, 12,192.4 um2 (70,019) | sign-off figures |
| ECO: cells added / removed / resized / moved | added at most 284, moved 0 | 271 / 76 / 0 / 0 | sign-off frozen check and goals, runs/batch_interrupt_eco.rst |
| ECO: nets rerouted | recorded | 579 | sign-off frozen figures |
| ECO: frozen ports, pins, pin order, outline, placement, clock tree | unchanged but the named exceptions | all seven items pass; 76 removed cells and 18 new clock sinks excepted | sign-off frozen check |
| Throughput | iteration cycles x lanes <= 42,000 | 13,187 x 3 = 39,561 | bench FIGURE lines, sign-off goals |
| Accumulator feedback paths | every lane closes in one cycle, no exception | 6 registers of 48 bits, 1,176 paths each, worst +55.0 ps (+55.1) | views/accumulator_paths.txt, runs/accumulator_report.txt |
| Power, workload at TT | at most 51.3 mW | 35.3 mW (35.2), an estimate because the SRAM views are typical only | sign-off power check |
| Router DRC, kit DRC, LVS | clean | clean | sign-off routing, drc and lvs checks |
| Bench run time | under 40 s together | 30.4 s in four runs alone (58.4 s in twelve); 36.4 s and 42.8 s in the release run on a loaded machine | runs/bench_time.rst |
| Mutants, all modules / control | 26 of 30 / 14 of 20 | 26 of 30 / 17 of 20 on the patched RTL (26 of 30 / 17 of 20) | sign-off mutants check |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS for doa_engine (30 passed) and for doa_engine_eco (31 passed) with the release bars, every own check passed on both layouts | runs/release_1.2.rst, runs/signoff_excerpt.txt |

Paths that touch the SRAMs are timed on their typical-only views, so their slack, the power and the timing models are
estimates.

## Closed and open

Closed in release 1.2: the batch interrupt, specified in doc/interface.rst and tested by the sign-off bench from
that text (eco/batch_interrupt/tests.rst), reaches the 1.1 layout by an ECO whose changed logic is proved equal to the
patched synthesis before placement, with every base cell locked (runs/batch_interrupt_eco.rst). Its plan was
reviewed with concrete cases (doc/design_review.rst, E1 to E12). Four of the five faults it found were fixed, and the
fifth, a chain link into a new register's leaf without a lock-up latch, keeps 21.4 ps of hold against the rule's 20 ps. The hand-off
constraints read on their own (runs/view_constraints.rst), and the sign-off bench runs in 30.4 s (runs/bench_time.rst).

Open:

- Size. The patched RTL synthesizes to 61,129 cells, 22% above the statement of work's 50,000 and above the 1.1
  target of 60,000 (runs/register_polarity.rst has the attempts of 1.1).
- No mutant of the sign-off draw falls in the batch logic, so it rests on the batch tests and 22 hand-made faults,
  of which one, a count not restarted at rst_n, shows at no port.
- The ECO's cones keep their synthesized sizes; the new read multiplexer meets timing with +72.6 ps at SS.
- Plain OpenSTA reads the views' constraints but times -reference_pin outputs differently, and finds no timed path at
  the clk ports of the shift view (runs/view_constraints.rst).
- From 1.1: the SRAM-input hold buffers (1,866), one clock gate for both ports of each register file, typical-only
  SRAM views behind every SRAM path, the power and the IR drop, and no layout at four lanes, gate-level simulation
  with delays or ATPG.

## Use

    bash .ci/run          # test command: model, bench, mutants, coverage, port check, flow through placement, checks
    make views            # flow to GDS and the 1.1 views in build/flow/views
    make eco              # the release 1.2 ECO on that layout, and its views in build/eco/flow/views
    make signoff          # both layouts, both sign-off configurations and the project's own checks

Required tools: the machine's `signoff` command, which is the project's sign-off, OpenROAD, and the synthesis, router, simulator and equivalence tools named in tools/README.rst with their versions and the step each one runs. Make `build` a link to a folder outside the checkout before a run. A clean `make signoff` took 2 hours 52 minutes on eight threads, both layouts and both sign-offs together, in the release run of 1.2 (runs/release_1.2.rst).

## Contents

- doc/: specification, interface, number formats, design review, integration notes, release notes
- rtl/, models/: RTL, the lane tables and their generator, and the SRAM and cell models
- tb/, tests/: testbench, unit benches, the macro port check, cases from the reference model, sign-off faults
- model/: bit-exact reference model
- constraints/: SDC for the func and shift modes
- flow/: floorplan, power grid, placement, scan, clock tree, routing, hold repair on the routes and views
- checks/: the project's own checks (equivalence, scan shift, reset, Vt share, utilization, accumulator paths, LEF read-back, port budgets of the timing models)
- tools/: tool-specific scripts, versions and the tool that runs each step
- eco/: the release 1.2 ECO, its patch, delta, stages and tests
- signoff/: sign-off configurations, locked limits and the pending list
- runs/: run records, the runs table and the sign-off figures
