# doa_engine

doa_engine is an iterative adaptive angle-of-arrival engine for the ASAP7 kit. It takes array snapshots on an AXI4-Stream input, forms the covariance of each cell, factors it by LDL^H with diagonal loading and a pivot floor, solves for the amplitude and power of every dictionary bin, and streams the results out. Three complex multiply-accumulate lanes share the work of every phase. A register port in its own clock domain loads the dictionary and sets the configuration. The block is a hard macro with six SRAMs, clocked at 1,066 MHz (938 ps).

![layout](doc/layout.png)

## Releases

Release 1.1 is the signed-off release: commit 3536188 (tag v1.1) signs off with the sign-off command's release bars from a
clean clone, with build linked to an empty folder (run record Release 1.1):

    git clone REPOSITORY doa_engine && cd doa_engine && git checkout 3536188
    ln -s /path/to/empty/folder build
    make SIGNOFF_ARGS=--release signoff

It recovers area and power at release 1.0's function: clock gates for every register group that loads on a condition
and for each SRAM, registers that store the complement where their readers want it, two removed registers, synthesis
at its highest effort, and fixes to the timing models, to routing congestion and to the lock-up latches of the scan
chains. Later commits on main change documents and the project's own scripts only,
not the design, the constraints or the flow.

Release 1.0, the previous signed-off release, is tag v1.0 (commit ba33bc8), whose signed-off content is commit
5770378. It rebuilds and signs off from a clean clone with the same commands after `git checkout ba33bc8`.

## Targets and measured results

The figures are release 1.1's and come from its release run, `make SIGNOFF_ARGS=--release signoff` on a clean clone
of commit 3536188 with build linked to an empty folder (runs/release_1.1.rst), except where a row names another
source. Release 1.0's figure follows in brackets. Timing is in the func mode with 5% derate and the clock uncertainty
unless a row says shift.

| Target of the statement of work | Target | Measured, release 1.1 (release 1.0) | Source |
|---|---|---|---|
| Core clock | 938 ps, both modes signed off | 938 ps | sign-off slack check |
| Setup at SS, func / shift | >= 0 | +25.2 ps / +701.0 ps (+30.6 / +659.2) | sign-off slack check |
| Hold at FF, func / shift | >= 0 | +8.7 ps / +7.7 ps, both at input ports (+12.8 / +12.8) | sign-off slack check |
| Hold at SS, func / shift | >= 0 | +32.6 ps / +33.1 ps (+28.7 / +30.1) | sign-off slack check |
| West port budget, s_axis_* | 610 ps | input +66.7 ps setup, +8.9 ps hold; output +67.6 ps setup, +63.4 ps hold | views/port_budgets.txt |
| East port budget, m_axis_* | 420 ps | input +133.9 ps setup, +11.5 ps hold; output +267.4 ps setup, +27.9 ps hold | views/port_budgets.txt |
| South port budget, register port on reg_clk | 2.5 ns | input +2,210.1 ps setup, +12.9 ps hold; output +2,313.8 ps setup, +39.4 ps hold | views/port_budgets.txt |
| South port budget, irq | 375 ps | output +310.9 ps setup, +57.4 ps hold | views/port_budgets.txt |
| Timing models against the routed design | never more optimistic | within 1 ps at every budgeted port (port check of make views) | runs/model_optimism.rst |
| Outline | 53% at 1.4:1, long side east-west | core 193.536 x 138.240 um (1.40:1), die 197.856 x 142.560 um, 28,206 um2 (ceiling 29,950) | runs/rtl_freeze.rst, sign-off goals |
| Utilization | at most 65% | 60.8% of the core by standard cells and macros (59.1%) | own utilization check |
| Signal and supply layers | signals to M7, supplies to M9 | no net above M7, grid on M9 | sign-off routing check |
| IR drop, VDD / VSS | at most 3% | 0.72% / 0.81% (1.06 / 1.17), static, supplies over the M9 pins | sign-off ir check |
| SLVT share | at most 32% | 4.3% of the standard cells (5.8%) | own SLVT check |
| Cells, synthesized | at most 60,000 for release 1.1; about 50,000 in the statement of work | 60,859 (68,294), missed by 1.4% | sign-off size check |
| Cells, placed | | 70,019 standard cells without taps and fill, 12,171.7 um2 (76,247) | flow/additions.py, sign-off figures |
| Global route overflow before detailed routing | none | 0 edges (14) | runs/route_overflow.rst |
| Throughput | iteration cycles x lanes <= 42,000 | 13,187 x 3 = 39,561 | bench FIGURE lines, sign-off goals |
| Accumulator feedback paths | every lane closes in one cycle, no exception | 6 registers of 48 bits, 1,176 paths each, worst +55.1 ps (+138.6) | views/accumulator_paths.txt, runs/accumulator_report.txt |
| Power, workload at TT | at most 51.3 mW for release 1.1 | 35.2 mW (57.0), an estimate because the SRAM views are typical only | sign-off power check |
| Router DRC, kit DRC, LVS | clean | clean | sign-off routing, drc and lvs checks |
| Mutants, all modules / control | 26 of 30 / 14 of 20 | 26 of 30 / 17 of 20 (26 of 30 / 19 of 20) | sign-off mutants check |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars, 30 checks passed, every own check passed | runs/release_1.1.rst, runs/signoff_excerpt.txt |

Paths that touch the SRAMs are timed on their typical-only views, so their slack, the power and the timing models are estimates.

## Closed and open

Closed in release 1.1: every register group that loads on a condition is clock-gated by its load condition and each
SRAM by its access enable (runs/clock_gating.rst), registers store the complement where their readers want it
(runs/register_polarity.rst, with `make polarity-probe` for what synthesis and the equivalence checker do with a
complement), the factor pass's pending word and the engine core's second covariance word are no longer registered
(runs/removals_1.1.rst), and the accumulators close in one cycle without their hold multiplexer. The design review of
these changes (doc/design_review.rst, S12 to S21) came first, and each of its rows has its test or run. The timing
models are no longer more optimistic than the routed design (runs/model_optimism.rst), global routing ends with no
overflow (runs/route_overflow.rst), the flow's additions are counted by kind and lock-up latches are kept only where
a link needs one (runs/flow_additions.rst), and design review S7 has its own test in CI. The mutant draw over all
modules is back at 26 of 30: the sign-off bench's run reset_reg reads a new case whose cells the reciprocal unit's
last quotient steps decide (tests/cases/README.rst). The fall of the accumulators' worst slack from +138.6 to
+55.1 ps is traced to the highest synthesis effort, which builds the add loop with longer carry chains
(runs/accumulator_report.txt, `make accumulator-logic`).

Open:

- Size. 60,859 synthesized cells miss the release's target of 60,000 by 1.4% and stay 22% above the statement of
  work's 50,000. Nine further attempts that store more registers as their complement, judged by synthesis alone, gave
  60,351 at best (runs/register_polarity.rst, runs/polarity_attempts.patch, not applied); doc/release_notes.rst says
  what else was tried.
- The hold buffers at SRAM inputs rose from 1,184 to 1,866, because the gates delay the SRAM clocks. The two 1R1W
  register files share one clock gate, where design review S17 asked for one a port (about 0.9 mW, an estimate).
- Timing at SRAM pins, the power and the IR drop rest on the SRAMs' typical-only views and are estimates.
- Not run: a layout at four lanes, gate-level simulation with delays, and ATPG.

## Use

    bash .ci/run          # test command: model, bench, mutants, coverage, port check, flow through placement, checks
    make views            # flow to GDS and the hand-off views in build/flow/views
    make signoff          # flow, views, the sign-off command and the project's own checks

Required tools: the machine's `signoff` command, which is the project's sign-off, OpenROAD, and the synthesis, router, simulator and equivalence tools named in tools/README.rst with their versions and the step each one runs. Make `build` a link to a folder outside the checkout before a run. A clean `make signoff` took 58 and 77 minutes on eight threads in the two release runs of 1.1 (runs/release_1.1.rst).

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
