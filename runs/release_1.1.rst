Release 1.1
===========

Release 1.1 was run once with ``make signoff`` and the sign-off command's release bars, on a clean clone of commit
91b2ceb with build linked to an empty folder:

.. code-block:: text

   git clone REPOSITORY release && cd release && git checkout 91b2ceb && ln -s EMPTY_FOLDER build
   make SIGNOFF_ARGS=--release signoff

The target built every stage of the flow from synthesis, the GDS and the hand-off views (with the LEF read-back and
the port check of the timing models), then ran ``signoff run signoff/doa_engine.toml -D build=build/flow -j 8
--release`` and the project's own checks on the routed design. It took 58 minutes 4 seconds of wall time on eight
threads and ended with exit status 2, because the sign-off command failed. The layout is the same as that of the
full run that wrote runs/signoff.csv (the final DEF and the synthesized netlist are equal byte for byte), so the
record check passed with every figure equal.

The verdict is SIGNOFF FAIL on one check. The mutant draw over all modules caught 25 of 30 against a bar of 26. Its
row in signoff/pending makes it open in a run without the release bars (SIGNOFF OPEN, 28 passed, in the run that
wrote runs/signoff.csv), but a release run allows nothing open. The new survivor lies in the divisor copies of the
reciprocal unit, which store the complement in every other step since this release. The reciprocal unit testbench
(tests/unit/reciprocal_check.sh) catches it in every run and runs in CI, but the sign-off bench and its cases are
locked while area and power are recovered, and the mutant check counts no other bench at a release. Release 1.1 is
therefore not signed off, and release 1.0 remains the signed-off release.

Verdict lines
-------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 49 s
   PASS  structure    7 of 7 items passed, 57 s
   PASS  placement    4 of 4 items passed, 71 s
   PASS  grid         7 of 7 items passed, 73 s
   PASS  crossings    7 of 7 items passed, 140 s
   PASS  lvs          7 of 7 items passed, 282 s
   PASS  bench        16 of 16 items passed, 453 s
   PASS  equiv        6 of 6 items passed, 573 s
   PASS  coverage     3 of 3 items passed, 580 s
   PASS  electrical   13 of 13 items passed, 593 s
   PASS  parasitics   3 of 3 items passed, 594 s
   PASS  corners      11 of 11 items passed, 596 s
   PASS  slack        45 of 45 items passed, 598 s
   PASS  power        4 of 4 items passed, 930 s
   PASS  constrained  19 of 19 items passed, 1008 s
   PASS  exceptions   3 of 3 items passed, 1008 s
   PASS  clocks       16 of 16 items passed, 1008 s
   PASS  sdc          21 of 21 items passed, 1008 s
   PASS  macros       15 of 15 items passed, 1051 s
   PASS  ir           2 of 2 items passed, 1092 s
   PASS  rtl          7 of 7 items passed, 1431 s
   PASS  drc          3 of 3 items passed, 1444 s
   PASS  routing      6 of 6 items passed, 1589 s
   PASS  gatesim      24 of 24 items passed, 2582 s
   FAIL  mutants      1 of 2 items passed, 2884 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       3 of 3 items passed, 75 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL doa_engine (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels

The figures line and the five worst paths of each mode are in the excerpt in this folder (runs/signoff_excerpt.txt).

Own checks
----------

.. code-block:: text

   LEF READBACK PASS: build/flow/views/doa_engine.lef agrees with the GDS and the DEF
   LIBERTY PORTS PASS: every budgeted port meets its budget in 3 models, none more than 1 ps more optimistic than the routed design
   EQUIV PASS: 12_final_functional.v equals the RTL (21 s)
   SCAN SHIFT PASS
   RESET X PASS
   RESET X PASS
   SLVT PASS: 4.3% of the cells are SLVT, at most 32%
   UTILIZATION PASS: standard cells and macros fill 60.8% of the core, at most 65%
   ACCUMULATOR PASS: every feedback path closes in one cycle

The two reset lines are the RTL and the synthesized netlist in four states.

CI (``bash .ci/run``) on a clean clone of commit 062170d, which differs from 91b2ceb in documents only, with an empty
home folder, ended with "ci: 19 passed, 0 failed" in 10 minutes 24 seconds. Its mutant check reported the draw over
all modules as open, as the pending list has it.

Release 1.0 against release 1.1
-------------------------------

Release 1.0's figures come from its release run at commit 5770378 (run record Release 1.0, runs/flow_additions.txt
for the placed cells). Release 1.1's come from the release run above, whose figures equal those of runs/signoff.csv,
and from ``flow/additions.py`` and the register count on its netlists. Power and every figure of a path that touches
an SRAM rest on the SRAMs' typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0
     - Release 1.1
   * - Synthesized cells
     - 68,294
     - 60,859
   * - Registers, and their share behind a clock gate
     - 16,661, 57.9%
     - 16,542, 68.8%
   * - Clock gates
     - 209
     - 264
   * - Placed standard cells, without taps and fill
     - 76,247
     - 70,019
   * - of them hold buffers
     - 2,182
     - 3,153
   * - lock-up latches
     - 749
     - 840
   * - port buffers
     - 323
     - 328
   * - clock tree buffers
     - 472
     - 832
   * - tie cells
     - 171
     - 145
   * - repair buffers
     - 4,159
     - 4,097
   * - logic rebuilt by repair, less synthesized cells removed
     - 1,576 - 1,679
     - 1,117 - 1,352
   * - Die, and utilization of the core
     - 29,949 um2, 59.1%
     - 28,206 um2, 60.8%
   * - Power at the workload (TT)
     - 57.0 mW
     - 35.2 mW
   * - of it the clock network
     - 6.21 mW
     - 5.72 mW
   * - registers
     - 13.52 mW
     - 11.33 mW
   * - combinational logic
     - 6.23 mW
     - 5.58 mW
   * - macros
     - 31.05 mW
     - 12.59 mW
   * - leakage (within the above)
     - 0.88 mW
     - 0.86 mW
   * - Setup at SS, func / shift
     - +30.6 / +659.2 ps
     - +25.2 / +701.0 ps
   * - Hold at FF, func / shift
     - +12.8 / +12.8 ps
     - +8.7 / +7.7 ps
   * - Hold at SS, func / shift
     - +28.7 / +30.1 ps
     - +32.6 / +33.1 ps
   * - IR drop, VDD / VSS (static)
     - 1.06% / 1.17%
     - 0.72% / 0.81%
   * - SLVT share of the standard cells
     - 5.8%
     - 4.3%
   * - Accumulator report, worst feedback slack
     - +138.6 ps
     - +55.1 ps
   * - Global route overflow before detailed routing
     - 14 edges
     - 0

Not run
-------

No layout was built at four lanes, and the sign-off runs judge three lanes only. There is no gate-level simulation
with delays and no ATPG. The items listed under What is open in the release notes stand.
