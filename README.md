# doa_engine

doa_engine is an iterative adaptive angle-of-arrival engine for the ASAP7 kit. It takes array snapshots on an AXI4-Stream input, forms the covariance of each cell, factors it by LDL^H with diagonal loading and a pivot floor, solves for the amplitude and power of every dictionary bin, and streams the results out. Three complex multiply-accumulate lanes share the work of every phase. A register port in its own clock domain loads the dictionary and sets the configuration. The block is a hard macro with six SRAMs, clocked at 1,066 MHz (938 ps).

![layout](doc/layout.png)

## Releases

Release 1.0 is the signed-off release: tag v1.0 (commit ba33bc8), whose signed-off content is commit 5770378. It
rebuilds and signs off from a clean clone with

    git clone REPOSITORY doa_engine && cd doa_engine && git checkout v1.0
    ln -s /path/to/empty/folder build
    make SIGNOFF_ARGS=--release signoff

Main holds the work towards release 1.1, which recovers area and power at the same function (clock gating grouped
by enable, registers that store the complement where their readers want it, two removed registers, and fixes to
the timing models and to routing congestion). It is not signed off yet, and every figure below is release 1.0's.

## Targets and measured results

Release 1.0 is the RTL re-frozen at three lanes (runs/rtl_freeze.rst) and the flow at commit 5770378. The figures come from the release run, `make signoff SIGNOFF_ARGS=--release` on a clean clone of that commit with build linked to an empty folder (runs/release_1.0.rst), except where a row names another source. Timing is in the func mode with 5% derate and the clock uncertainty unless a row says shift.

| Target of the statement of work | Target | Measured | Source |
|---|---|---|---|
| Core clock | 938 ps, both modes signed off | 938 ps | sign-off slack check |
| Setup at SS, func / shift | >= 0 | +30.6 ps / +659.2 ps | sign-off slack check |
| Hold at FF, func / shift | >= 0 | +12.8 ps / +12.8 ps | sign-off slack check |
| Hold at SS, func / shift | >= 0 | +28.7 ps / +30.1 ps | sign-off slack check |
| West port budget, s_axis_* | 610 ps | input +80.6 ps setup, +17.8 ps hold; output +101.8 ps setup, +58.1 ps hold | views/port_budgets.txt |
| East port budget, m_axis_* | 420 ps | input +164.1 ps setup, +18.2 ps hold; output +224.6 ps setup, +34.8 ps hold | views/port_budgets.txt |
| South port budget, register port on reg_clk | 2.5 ns | input +2,328.2 ps setup, +13.4 ps hold; output +2,234.4 ps setup, +57.5 ps hold | views/port_budgets.txt |
| South port budget, irq | 375 ps | output +301.1 ps setup, +62.2 ps hold | views/port_budgets.txt |
| Outline | 53% at 1.4:1, long side east-west | core 199.584 x 142.560 um (1.40:1), die 203.904 x 146.880 um, 29,949 um2 (ceiling 31,745) | runs/rtl_freeze.rst, sign-off goals |
| Utilization | at most 65% | 59.1% of the core by standard cells and macros | own utilization check |
| Signal and supply layers | signals to M7, supplies to M9 | no net above M7, grid on M9 | sign-off routing check |
| IR drop, VDD / VSS | at most 3% | 1.06% / 1.17% (static, supplies over the M9 pins) | sign-off ir check |
| SLVT share | at most 32% | 5.8% of the standard cells | own SLVT check |
| Cells, synthesized | about 50,000 planned; 68,234 is the plan now (see below) | 68,294 | sign-off size check |
| Cells, placed | | 76,247 standard cells without taps and fill, 12,718.7 um2 | own utilization check |
| Throughput | iteration cycles x lanes <= 42,000 | 13,187 x 3 = 39,561 | bench FIGURE lines, sign-off goals |
| Accumulator feedback paths | every lane closes in one cycle, no exception | 6 registers of 48 bits, 1,176 paths each, worst +138.6 ps | views/accumulator_paths.txt, runs/accumulator_report.txt |
| Power, workload at TT | | 57.0 mW, an estimate because the SRAM views are typical only | sign-off power check |
| Router DRC, kit DRC, LVS | clean | clean | sign-off routing, drc and lvs checks |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars, 30 checks passed; lock, faults and record among them | runs/release_1.0.rst, runs/signoff_excerpt.txt |

Paths that touch the SRAMs are timed on their typical-only views, so their slack, the power and the timing models are estimates.

## Closed and open

Closed: the lane count is a parameter set once at the top, three and four lanes build and pass the bench, and three lanes were chosen by the sizing rule (runs/sizing.rst). Registers that served no function were removed (runs/register_trim.rst). The measured size per unit is now the specification's plan (runs/unit_size.rst). The outline was frozen again for three lanes. The scan chains are ordered by clock-tree leaf with lock-up latches, which took the hold buffers from 9,296 to about 2,200 (runs/hold_buffers.rst), and the flow's final stage now predicts sign-off to about 1 ps (runs/flow_vs_signoff.rst). The hand-off views, the per-lane accumulator report and the integration notes (doc/integration.rst) are built by `make views`. The release run from a clean clone of commit 5770378 ended in SIGNOFF PASS with the release bars, in both modes, with every own check passing, and CI passed on the same commit.

Open:

- Size. The design has 68,294 cells against the 50,000 of the statement of work, 1.37 times, within the size check's limit of 1.5. The cause is the flop of the kit, which has an inverted output and no enable, and datapath that the first estimate did not budget (doc/specification.rst, Size).
- The bench case with bin 0 dominant and an assertion of 128 bin writes a pass, which the design review planned for finding S7, were not written. The bit-exact bench and a sign-off fault cover the finding instead (doc/design_review.rst).
- Four survivors of the mutant check stand, each listed with its reason in tests/unit/README.rst. Two more candidates for removal (the engine core's second covariance word and the factor's pending write) were not applied.
- The timing models can be up to about 10 ps more optimistic at the ports than the routed design (doc/integration.rst, Timing). The cause was not traced.

## Use

    bash .ci/run          # test command: model, bench, mutants, coverage, port check, flow through placement, checks
    make views            # flow to GDS and the hand-off views in build/flow/views
    make signoff          # flow, views, the sign-off command and the project's own checks

Required tools: the machine's `signoff` command, which is the project's sign-off, OpenROAD, and the synthesis, router, simulator and equivalence tools named in tools/README.rst with their versions and the step each one runs. Make `build` a link to a folder outside the checkout before a run. A clean `make signoff` takes about 50 minutes on eight threads.

## Contents

- doc/: specification, interface, number formats, design review, integration notes, release notes
- rtl/, models/: RTL, the lane tables and their generator, and the SRAM and cell models
- tb/, tests/: testbench, unit benches, the macro port check, cases from the reference model, sign-off faults
- model/: bit-exact reference model
- constraints/: SDC for the func and shift modes
- flow/: floorplan, power grid, placement, scan, clock tree, routing, hold repair on the routes and views
- checks/: the project's own checks (equivalence, scan shift, reset, Vt share, utilization, accumulator paths, LEF read-back, port budgets of the timing models)
- tools/: tool-specific scripts, versions and the tool that runs each step
- signoff/: sign-off configuration, locked limits and the pending list
- runs/: run records, the runs table and the sign-off figures
