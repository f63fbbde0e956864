# doa_engine

doa_engine is an iterative adaptive angle-of-arrival engine for the ASAP7 kit. It takes array snapshots on an AXI4-Stream input, forms the covariance of each cell, factors it by LDL^H with diagonal loading and a pivot floor, solves for the amplitude and power of every dictionary bin, and streams the results out. A register port in its own clock domain loads the dictionary and sets the configuration. The block is a hard macro with six SRAMs, clocked at 1,066 MHz (938 ps).

![layout](doc/layout.png)

## Targets and measured results

Figures come from the full sign-off run `signoff run signoff/doa_engine.toml` on the routed design built by the flow at commit de1abb7 (RTL frozen at 7cecf4e). Timing is in the func mode with 5% derate.

| Item | Target | Measured |
|---|---|---|
| Clock | 938 ps | 938 ps |
| Worst setup slack, SS | >= 0 | +31.5 ps |
| Worst hold slack, FF | >= 0 | +3.6 ps |
| Iteration cycles x lanes | <= 42,000 | 9,942 x 4 = 39,768 |
| Standard cells | about 50,000 | 74,983 after synthesis (open, see below) |
| Standard-cell area | | 14,207 um2 |
| Core | 53% at 1.4:1 after synthesis | 205.632 x 146.880 um (30,203 um2) |
| Die | | 31,745 um2 |
| Power, workload at TT | | 58.4 mW (estimate: the SRAM views are typical only) |
| Wire length | | 560 mm |
| Router DRC, kit DRC, LVS | clean | clean |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed (runs/signoff_excerpt.txt) |

## Closed and open

Closed: the full-size RTL, the testbench and its mutants and coverage, constraints for both modes, the flow from synthesis to GDS and hand-off views, and a full sign-off run on the routed design in both modes that ended in SIGNOFF PASS and wrote runs/signoff.csv. The RTL is frozen and the outline is fixed in flow/outline.tcl (runs/rtl_freeze.rst).

Open:

- Size. The design has 1.5 times the planned 50,000 cells, at the limit of the size check. Four lanes are fixed in the RTL; three would meet the schedule with about a tenth fewer cells.
- Hold at FF has 3.6 ps of margin only.

## Use

    bash .ci/run          # test command: model, bench, mutants, coverage, flow through placement, checks
    make views            # flow to GDS and the hand-off views in build/flow/views
    make signoff          # flow, views, the sign-off command and the project's own checks

Required tools: the machine's `signoff` command (the project's sign-off), OpenROAD, and the synthesis, router, simulator and equivalence tools named in tools/README.rst with their versions. Make `build` a link to a folder outside the checkout before a run.

## Contents

- doc/: specification, interface, number formats, design review, integration notes
- rtl/, models/: RTL and the SRAM and cell models
- tb/, tests/: testbench, unit benches, cases from the reference model
- model/: bit-exact reference model
- constraints/: SDC for the func and shift modes
- flow/: floorplan, power grid, placement, clock tree, routing and views
- checks/: the project's own checks (equivalence, scan shift, reset, Vt share, utilization, accumulator paths)
- tools/: tool-specific scripts and versions
- signoff/: sign-off configuration, locked limits and the pending list
- runs/: run records and the runs table
