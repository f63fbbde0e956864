# doa_engine

doa_engine is an iterative adaptive angle-of-arrival engine for the ASAP7 kit. It takes array snapshots on an AXI4-Stream input, forms the covariance of each cell, factors it by LDL^H with diagonal loading and a pivot floor, solves for the amplitude and power of every dictionary bin, and streams the results out. Three complex multiply-accumulate lanes share the work of every phase. A register port in its own clock domain loads the dictionary and sets the configuration. The block is a hard macro with six SRAMs, clocked at 1,066 MHz (938 ps).

![layout](doc/layout.png)

## Releases

Release 1.5 mends the scaling of the solve's quotients, which had put every quotient on the scale of the smallest
pivot, so that a clean source at the register defaults came back 25 to 31% off its amplitude or was lost. Each
quotient now keeps 15 bits of its own (arithmetic section, Quotients), and in the reference model a source at any
bin comes back within 0.7% (s = 0.5) and 2.0% (s = 0.1) at three and four lanes, as the magnitude of the complex error.
The RTL holds the interrupt line
test that release 1.4 added by a metal-only change, and release 1.5 is a new full layout in the outline, pins and
abstract of releases 1.2 to 1.4, with no ECO. `make signoff` builds every stage from synthesis to GDS and the
hand-off views (build/flow/views), runs the sign-off command on the layout and then the project's own checks, and
passes only when all of them pass. Its release run is `make SIGNOFF_ARGS=--release signoff` from a clean clone with
build linked to an empty folder:

    git clone REPOSITORY doa_engine && cd doa_engine && git checkout 48033d9
    ln -s /path/to/empty/folder build
    make SIGNOFF_ARGS=--release signoff

Release 1.5 is commit 48033d9 (tag v1.5), and it is signed off. Its release run, `make SIGNOFF_ARGS=--release
signoff` on a clean clone of 48033d9 beside the specification's lock with build linked to an empty folder, ended in
"SIGNOFF PASS doa_engine: 30 passed" with every own check passing and exit status 0, in 56 minutes on eight threads
(run record Release 1.5). Its routed DEF equals that of the development run. CI on a clean clone of 48033d9 with an
empty home folder: "ci: 20 passed, 0 failed" in 20 minutes with CI_CORES=4. Later commits hold its records.

Earlier releases rebuild and sign off from a clean clone with the same commands after `git checkout` of their commit:
release 1.4 is commit 9bae4a9 (tag v1.4; its `make signoff` builds the 1.3 layout and the irq_test ECO on it, with
the scripts of eco/), release 1.3 is commit 3305220 (tag v1.3), release 1.2 is commit f635141 (tag v1.2; its `make
signoff` builds the 1.1 layout and the batch interrupt ECO on it), release 1.1 is commit 3536188 (tag v1.1) and
release 1.0 is commit ba33bc8 (tag v1.0, whose signed-off content is commit 5770378). doc/release_notes.rst lists
what each release changed.

## Targets and measured results

The figures come from the release run of 48033d9 (runs/release_1.5.rst, runs/signoff_excerpt.txt) except where a row names another source. Timing is in the func mode with 5% derate and the clock uncertainty unless a row says shift, and the
release 1.4 figure (its ECO layout, runs/release_1.4.rst) is in brackets where it helps to compare.

| Target of the statement of work | Target | Measured, release 1.5 (release 1.4) | Source |
|---|---|---|---|
| Core clock | 938 ps, both modes signed off | 938 ps | sign-off slack check |
| Setup at SS, func / shift | >= 0 | +27.6 ps (at the amplitude normalizer of the bin power unit) / +733.5 ps (+21.0 / +736.0) | sign-off slack check |
| Setup at FF, func | >= 0 | +175.1 ps (+169.6) | sign-off slack check |
| Hold at FF, func / shift | >= 0 | +13.0 ps / +13.0 ps (+10.7 / +10.7) | sign-off slack check |
| Hold at SS, func / shift | >= 0 | +20.7 ps / +20.7 ps (+27.9 / +27.9) | sign-off slack check |
| West port budget, s_axis_* | 610 ps | input +35.7 ps setup, +18.8 ps hold; output +116.1, +40.9 | views/port_budgets.txt |
| East port budget, m_axis_* | 420 ps | input +85.5, +25.1; output +269.0, +34.7 | views/port_budgets.txt |
| South port budget, register port on reg_clk | 2.5 ns | input +2,226.1, +15.9; output +2,146.9, +98.2 | views/port_budgets.txt |
| South port budget, irq | 375 ps | output +220.5 ps setup, +90.0 ps hold (+350.4, +150.1) | views/port_budgets.txt |
| Timing models against the routed design | never more optimistic | within 1 ps at every budgeted port (port check of the views) | own port check |
| Hand-off constraints in OpenSTA | every port slack within 1 ps of the block's or lower; every shift clk port timed | at most 0.048 ps above the block in the router and 0.041 ps in OpenSTA, all 333 shift ports timed | own view timing check |
| Outline and abstract | the 1.2 die, pins and pin shapes | die 197.856 x 142.560 um, 28,206 um2; LEF identical to 1.2's to 1.4's (sha256 8e9aff2e...7606) | sign-off goals, views |
| Utilization | at most 65% | 61.7% of the core by standard cells, spares and macros | own utilization check |
| Signal and supply layers | signals to M7, supplies to M9 | no net above M7, grid on M9 | sign-off routing check |
| IR drop, VDD / VSS | at most 3% | 0.85% / 0.74%, static, supplies over the M9 pins, an estimate (0.76% / 0.78%) | sign-off ir check |
| SLVT share | at most 32% | 7.1% of the standard cells | own SLVT check |
| Cells, synthesized | about 50,000 (the size check allows 75,000) | 62,145; 61,844 without buffers and ties (61,241) | sign-off size check |
| Cells, placed | | 71,556 standard cells with the spares, 12,409.0 um2 | flow/additions.py, sign-off placement |
| Spare cells | at least 1% of the placed cells, every cell within 25 um of a complete group | 910 in 35 groups, 1.27% of the placed cells; farthest cell 23.0 um, median 13.0 um | own spare check |
| Hold buffers, all / at SRAM inputs | at most 930 at SRAM inputs | 2,391 / 197 | flow/additions.py, make sram-report |
| SRAM read / write setup at SS, gate enable setup | recorded | +591.6 / +88.6 / +82.8 ps, estimates | make sram-report, reports/clock_gates.txt |
| Throughput | iteration cycles x lanes <= 42,000 | 13,187 x 3 = 39,561 | bench FIGURE lines, sign-off goals |
| Accumulator feedback paths | every lane closes in one cycle, no exception | 6 registers of 48 bits, 1,176 paths each, worst +55.8 ps (+80.1) | views/accumulator_paths.txt |
| Clean source at the register defaults | amplitude within 3%, largest power at its bin, no flag | within 0.7% (s = 0.5) and 2.0% (s = 0.1) at every bin, three and four lanes, complex error; bench case clean_source bit for bit | model test, sign-off bench |
| Power, workload at TT | at most 51.3 mW | 34.8 mW, an estimate because the SRAM views are typical only (34.8 mW) | sign-off power check |
| Router DRC, kit DRC, LVS | clean | clean | sign-off routing, drc and lvs checks |
| Mutants, all modules / control | at least 85% / 70% | 26 of 30 / 18 of 20 | sign-off mutants check |
| Coverage, lines / branches | recorded | 99.1% / 98.4% | sign-off coverage check |
| CI | about 20 minutes | 20 passed, 0 failed, in 20.4 minutes with CI_CORES=4 beside the release run (48033d9) | bash .ci/run |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 passed, with the release bars; every own check passed (48033d9) | runs/release_1.5.rst, runs/signoff_excerpt.txt |

Paths that touch the SRAMs are timed on their typical-only views, so their slack, the power, the IR drop and the
timing models are estimates.

## Closed and open

Closed in release 1.5: the quotient scaling of the solve, mended in the arithmetic section, the reference model and
the RTL together, with the model test of a clean source at every bin and the bench case clean_source; irq_test in
the base RTL, bench and interface document, with the locked irq_test checks in the bench; the size limit at the
statement of work's 50,000 cells; nine statements of the interface document and the specification on cycles, bounds
and resets; the register port's request called a four-phase level in both constraint files.

Open:

- Size. The RTL synthesizes to 62,145 cells, 24% above the statement of work's 50,000 (the size check allows
  75,000). runs/register_polarity.rst has the attempts of 1.1.
- The substitution exponents ew and ez still follow the worst case d_max / lambda_min, so w16 and z16 keep about 8 of
  their 16 bits in a cell with one strong source. That costs up to about 2% of a clean source's amplitude at s = 0.1
  (arithmetic section, Amplitude and power).
- The sign-off bench sees the reciprocal unit's divisor fault through one bin of one cell of clean_source (bin 103 of
  cell a004 at three lanes); a later change of the arithmetic can take that away, and the case generator then stops.
- The flow's stages read the constraints before the parasitics and pick another reference register for the input
  delays than sign-off (run record s_axis input hold). The fix is not applied; the s_axis_* inputs keep +35.7 ps of
  setup.
- The clock tree stage picks each SRAM tap on placement estimates and steps no gate back after the others hang
  (design review C6).
- No mutant of the sign-off draw falls in the batch logic; four of 30 mutants over all modules and two of 20 in the
  control logic survive (the sign-off mutants check lists them).
- The view constraints are exact at SS setup and FF hold; at FF setup and SS hold their outputs read more slack than
  the block's constraints.
- Typical-only SRAM views behind every SRAM path, the power and the IR drop; no layout at four lanes, no gate-level
  simulation with delays and no ATPG.

## Use

    bash .ci/run          # test command: model, bench, mutants, coverage, port check, flow through placement, checks
    make views            # flow to GDS and the views in build/flow/views
    make sram-report      # SRAM paths, clock arrivals and hold buffers of the routed design
    make signoff          # the layout, the sign-off command on it and the project's own checks

Required tools: the machine's `signoff` command, which is the project's sign-off, OpenROAD with OpenSTA, and the synthesis, router, simulator and equivalence tools named in tools/README.rst with their versions and the step each one runs. Make `build` a link to a folder outside the checkout before a run. A clean `make signoff` took 56 minutes on eight threads in the release run of 1.5 (runs/release_1.5.rst).

## Contents

- doc/: specification, interface, number formats, design review, integration notes, release notes
- rtl/, models/: RTL, the lane tables and their generator, and the SRAM and cell models
- tb/, tests/: testbench, unit benches, the macro port check, cases from the reference model, sign-off faults
- model/: bit-exact reference model
- constraints/: SDC for the func and shift modes
- flow/: floorplan, power grid, placement, scan, clock tree, routing, hold repair on the routes and views
- checks/: the project's own checks (equivalence, scan shift, reset, Vt share, utilization, accumulator paths, spare cells, LEF read-back, port budgets of the timing models, view timing)
- tools/: tool-specific scripts, versions and the tool that runs each step
- eco/: the scripts and patches of the 1.2 and 1.4 ECOs, which run at their release commits
- signoff/: sign-off configurations, locked limits and the pending list
- runs/: run records, the runs table and the sign-off figures
