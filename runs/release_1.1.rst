Release 1.1
===========

Release 1.1 is signed off. Its release run, ``make signoff`` with the sign-off command's release bars on a clean
clone of commit 3536188 with build linked to an empty folder, ended in SIGNOFF PASS with every own check passing:

.. code-block:: text

   git clone REPOSITORY release && cd release && git checkout 3536188 && ln -s EMPTY_FOLDER build
   make SIGNOFF_ARGS=--release signoff

The clone stood beside the specification's lock, so the lock check compared it. The target built every stage of the
flow from synthesis, the GDS and the hand-off views (with the LEF read-back and the port check of the timing models),
then ran ``signoff run signoff/doa_engine.toml -D build=build/flow -j 8 --release`` and the project's own checks on
the routed design. It took 76 minutes 59 seconds of wall time on eight threads, while two synthesis runs of three
threads shared the machine for part of it, and ended with exit status 0. The layout is that of the full run that
wrote runs/signoff.csv, so the record check passed with every figure equal.

Commit 3536188 differs from the first release run's commit (91b2ceb, below) in the sign-off bench's case list and in
documents: the bench's run reset_reg reads its cells from tests/cases/reset_reg, where a new case, backpressure, has
two cells that the reciprocal unit's last quotient steps decide. With it the mutant draw over all modules caught 26
of 30 against a bar of 26, and the draw in control logic 17 of 20. The RTL, the constraints and the flow are those of
91b2ceb.

Verdict lines
-------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 3 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 80 s
   PASS  structure    7 of 7 items passed, 88 s
   PASS  placement    4 of 4 items passed, 95 s
   PASS  grid         7 of 7 items passed, 142 s
   PASS  bench        16 of 16 items passed, 187 s
   PASS  crossings    7 of 7 items passed, 258 s
   PASS  lvs          7 of 7 items passed, 469 s
   PASS  electrical   13 of 13 items passed, 503 s
   PASS  parasitics   3 of 3 items passed, 504 s
   PASS  slack        45 of 45 items passed, 508 s
   PASS  corners      11 of 11 items passed, 508 s
   PASS  coverage     3 of 3 items passed, 576 s
   PASS  constrained  19 of 19 items passed, 1185 s
   PASS  clocks       16 of 16 items passed, 1185 s
   PASS  exceptions   3 of 3 items passed, 1185 s
   PASS  sdc          21 of 21 items passed, 1186 s
   PASS  macros       15 of 15 items passed, 1360 s
   PASS  equiv        6 of 6 items passed, 1581 s
   PASS  routing      6 of 6 items passed, 2256 s
   PASS  power        4 of 4 items passed, 2346 s
   PASS  drc          3 of 3 items passed, 2410 s
   PASS  ir           2 of 2 items passed, 2765 s
   PASS  gatesim      24 of 24 items passed, 2935 s
   PASS  rtl          7 of 7 items passed, 3050 s
   PASS  mutants      2 of 2 items passed, 3424 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       3 of 3 items passed, 108 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS doa_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The mutant check named these survivors:

.. code-block:: text

   survivor 13 (all): models/ICGx1_ASAP7_75t_L.v:20, a lane store entry's clock gate with CLK inverted
   survivor 15 (all): rtl/solve_pass.sv:261, state_q[2] inverted in 'state_q != IDLE'
   survivor 17 (all): rtl/lane_tables.sv:1390, column_row[0] stuck at 1
   survivor 27 (all): rtl/saturate16.sv:13, value[48] stuck at 0 in the diagonal saturation
   survivor 99 (control): rtl/bin_power_unit.sv:340, track_totals[20] inverted
   survivor 100 (control): rtl/sequencer.sv:185, 'res_bank == write_bank' stuck at 1
   survivor 105 (control): rtl/sync2.sv:15, the handshake reset synchronizer's sync_q stuck at 1

The figures line and the five worst paths of each mode are in the excerpt in this folder (runs/signoff_excerpt.txt).

Own checks
----------

.. code-block:: text

   LEF READBACK PASS: build/flow/views/doa_engine.lef agrees with the GDS and the DEF
   LIBERTY PORTS PASS: every budgeted port meets its budget in 3 models, none more than 1 ps more optimistic than the routed design
   EQUIV PASS: 12_final_functional.v equals the RTL (28 s)
   SCAN SHIFT PASS
   RESET X PASS
   RESET X PASS
   SLVT PASS: 4.3% of the cells are SLVT, at most 32%
   UTILIZATION PASS: standard cells and macros fill 60.8% of the core, at most 65%
   ACCUMULATOR PASS: every feedback path closes in one cycle

The two reset lines are the RTL and the synthesized netlist in four states.

CI (``bash .ci/run``) on a clean clone of commit 552dbc7, which differs from 3536188 in documents and in one make
target of the own probes (``accumulator-logic``), with an empty home folder, ended with "ci: 19 passed, 0 failed"
and "open items: 0" in 18 minutes 19 seconds. Its mutant check caught 26 of 30 over all modules and 17 of 20 in
control logic, with the same survivors.

First release run, commit 91b2ceb
---------------------------------

The first release run, the same command on a clean clone of commit 91b2ceb, took 58 minutes 4 seconds and ended with
exit status 2 and SIGNOFF FAIL on one check: the mutant draw over all modules caught 25 of 30 against a bar of 26.
The new survivor (rtl/reciprocal_unit.sv:162) lay in the divisor copies of the reciprocal unit, which store the
complement in every other step since this release; no case of the bench had a cell that the last quotient steps
decide. Every other check passed (29), the own checks passed, and the layout and figures were those above. CI on a
clean clone of commit 062170d, which differs from 91b2ceb in documents only, ended with "ci: 19 passed, 0 failed" in
10 minutes 24 seconds, with the draw over all modules open in the pending list. The fix, the new case and the
mutant check that showed it caught are in tests/cases/README.rst and tests/unit/README.rst.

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
