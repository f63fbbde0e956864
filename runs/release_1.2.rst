Release 1.2
===========

Release 1.2 is signed off. Its release run, ``make signoff`` with the sign-off command's release bars on a clean
clone of commit f635141 with build linked to an empty folder, ended in SIGNOFF PASS for doa_engine and for
doa_engine_eco, with every own check passing on both layouts and exit status 0:

.. code-block:: text

   git clone REPOSITORY release && cd release && git checkout f635141 && ln -s EMPTY_FOLDER build
   make SIGNOFF_ARGS=--release signoff

The clone stood beside the specification's lock, so both configurations' lock checks compared it. The target built
every stage of the 1.1 flow from synthesis, the GDS and the hand-off views with the LEF read-back, the port check of
the timing models and the view timing check, then ran ``signoff run signoff/doa_engine.toml -D build=build/flow -j 8
--release`` and the project's own checks on the 1.1 layout. It then applied the patch to a copy, synthesized it,
derived and proved the delta, ran the ECO's stages on the routed 1.1 database, built the ECO layout's GDS and views
with the same checks, and ran ``signoff run signoff/doa_engine_eco.toml -j 8 --release`` and the own checks on the
ECO layout. It took 10,326 s (2 hours 52 minutes) of wall time on eight threads, while CI and
other runs shared the machine for part of it, and ended with exit status 0. Both configurations' record checks passed
(18 of 18 items each), so the layouts are those of runs/signoff.csv.

Later commits on main change only documents: the run records, the README, the release notes, the design review
wording, the unit bench README and the excerpt script's output argument.

Release 1.1 layout, configuration doa_engine
--------------------------------------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 88 s
   PASS  structure    7 of 7 items passed, 100 s
   PASS  placement    4 of 4 items passed, 126 s
   PASS  grid         7 of 7 items passed, 173 s
   PASS  crossings    7 of 7 items passed, 299 s
   PASS  bench        8 of 8 items passed, 368 s
   PASS  coverage     3 of 3 items passed, 467 s
   PASS  lvs          7 of 7 items passed, 520 s
   PASS  parasitics   3 of 3 items passed, 603 s
   PASS  electrical   13 of 13 items passed, 603 s
   PASS  slack        45 of 45 items passed, 611 s
   PASS  corners      11 of 11 items passed, 615 s
   PASS  equiv        6 of 6 items passed, 1139 s
   PASS  macros       15 of 15 items passed, 1642 s
   PASS  constrained  19 of 19 items passed, 2197 s
   PASS  clocks       16 of 16 items passed, 2197 s
   PASS  exceptions   3 of 3 items passed, 2197 s
   PASS  sdc          21 of 21 items passed, 2198 s
   PASS  power        4 of 4 items passed, 2325 s
   PASS  routing      6 of 6 items passed, 2494 s
   PASS  drc          3 of 3 items passed, 2621 s
   PASS  ir           2 of 2 items passed, 2671 s
   PASS  gatesim      8 of 8 items passed, 2949 s
   PASS  rtl          7 of 7 items passed, 3211 s
   PASS  mutants      2 of 2 items passed, 3368 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       3 of 3 items passed, 142 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS doa_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Survivors of the mutant draw, the same seven as in the release run of 1.1:

.. code-block:: text

   survivor 13 (all): models/ICGx1_ASAP7_75t_L.v:20
   survivor 15 (all): rtl/solve_pass.sv:261
   survivor 17 (all): rtl/lane_tables.sv:1390
   survivor 27 (all): rtl/saturate16.sv:13
   survivor 99 (control): rtl/bin_power_unit.sv:340
   survivor 100 (control): rtl/sequencer.sv:185
   survivor 105 (control): rtl/sync2.sv:15

Own checks on the 1.1 layout:

.. code-block:: text

   LEF READBACK PASS: build/flow/views/doa_engine.lef agrees with the GDS and the DEF
   LIBERTY PORTS PASS: every budgeted port meets its budget in 3 models, none more than 1 ps more optimistic than the routed design
   EQUIV PASS: 12_final_functional.v equals the RTL (41 s)
   SCAN SHIFT PASS
   RESET X PASS
   RESET X PASS
   SLVT PASS: 4.3% of the cells are SLVT, at most 32%
   UTILIZATION PASS: standard cells and macros fill 60.8% of the core, at most 65%
   ACCUMULATOR PASS: every feedback path closes in one cycle
   VIEW TIMING PASS: 28 port slacks of the views within 0.1 ps of the block's constraints, largest difference 0.049 ps
   VIEW READ PASS: both views read cleanly; 23 of the port slacks differ from the block's by more than 0.1 ps in this timer

ECO layout, configuration doa_engine_eco
----------------------------------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 138 s
   PASS  structure    7 of 7 items passed, 160 s
   PASS  grid         7 of 7 items passed, 256 s
   PASS  bench        8 of 8 items passed, 313 s
   PASS  placement    4 of 4 items passed, 343 s
   PASS  frozen       7 of 7 items passed, 493 s
   PASS  parasitics   3 of 3 items passed, 636 s
   PASS  electrical   13 of 13 items passed, 637 s
   PASS  slack        45 of 45 items passed, 651 s
   PASS  corners      11 of 11 items passed, 656 s
   PASS  crossings    7 of 7 items passed, 661 s
   PASS  lvs          7 of 7 items passed, 737 s
   PASS  coverage     3 of 3 items passed, 813 s
   PASS  macros       15 of 15 items passed, 1478 s
   PASS  exceptions   3 of 3 items passed, 1479 s
   PASS  constrained  19 of 19 items passed, 1479 s
   PASS  clocks       16 of 16 items passed, 1480 s
   PASS  sdc          21 of 21 items passed, 1480 s
   PASS  equiv        6 of 6 items passed, 2013 s
   PASS  rtl          7 of 7 items passed, 2626 s
   PASS  routing      6 of 6 items passed, 3130 s
   PASS  drc          3 of 3 items passed, 3271 s
   PASS  power        4 of 4 items passed, 3360 s
   PASS  gatesim      8 of 8 items passed, 3398 s
   PASS  ir           2 of 2 items passed, 3593 s
   PASS  mutants      2 of 2 items passed, 4019 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       4 of 4 items passed, 426 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS doa_engine_eco: 31 passed; not applicable: antenna, rebuilt, levels

The mutant draw of the patched RTL caught 26 of 30 over all modules and 17 of 20 in control logic, with the same
seven survivors as the 1.1 draw; no drawn mutant falls in the batch logic. The frozen check passed with the 76
removed cells and 18 new clock sinks of its exceptions, and the goals with 271 cells added (at most 284), none moved,
579 nets rerouted.

Own checks on the ECO layout:

.. code-block:: text

   DELTA PASS: the base with the delta equals the patched netlist (round 1)
   LEF READBACK PASS: build/eco/flow/views/doa_engine.lef agrees with the GDS and the DEF
   LIBERTY PORTS PASS: every budgeted port meets its budget in 3 models, none more than 1 ps more optimistic than the routed design
   EQUIV PASS: 12_final_functional.v equals the RTL (35 s)
   SCAN SHIFT PASS
   RESET X PASS
   RESET X PASS
   SLVT PASS: 4.3% of the cells are SLVT, at most 32%
   UTILIZATION PASS: standard cells and macros fill 60.9% of the core, at most 65%
   ACCUMULATOR PASS: every feedback path closes in one cycle
   VIEW TIMING PASS: 28 port slacks of the views within 0.1 ps of the block's constraints, largest difference 0.047 ps
   VIEW READ PASS: both views read cleanly; 23 of the port slacks differ from the block's by more than 0.1 ps in this timer

The figures lines and the five worst paths of each mode are in runs/signoff_excerpt.txt (1.1 layout) and
runs/signoff_excerpt_eco.txt (ECO layout).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - synthesized cells
     - 60,859
     - 61,129 (patched RTL)
   * - placed standard cells, without taps and fill
     - 70,019
     - 70,214
   * - die
     - 28,206 um2
     - 28,206 um2
   * - setup at SS, func / shift
     - +25.2 / +701.0 ps
     - +25.1 / +701.1 ps
   * - hold at FF, func / shift
     - +8.7 / +7.7 ps
     - +9.7 / +6.6 ps
   * - power at the workload (estimate)
     - 35.2 mW
     - 35.3 mW
   * - IR drop VDD / VSS (estimate)
     - 0.72% / 0.81%
     - 0.72% / 0.81%
   * - mutants, all / control
     - 26 of 30 / 17 of 20
     - 26 of 30 / 17 of 20
   * - bench runs together
     - 36.4 s (58.4 s alone before release 1.2)
     - 42.8 s, on a loaded machine (30.4 s alone for the base bench)
