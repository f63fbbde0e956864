Release 1.4
===========

Release 1.4 is signed off. Its release run, ``make signoff`` with the sign-off command's release bars on a clean
clone of commit 9bae4a9 with build linked to an empty folder, ended in SIGNOFF PASS for doa_engine and for
doa_engine_eco with every own check passing and exit status 0:

.. code-block:: text

   git clone REPOSITORY release && cd release && git checkout 9bae4a9 && ln -s EMPTY_FOLDER build
   make SIGNOFF_ARGS=--release signoff

The clone stood beside the specification's lock, so the lock check compared it. The run went from 17:10:29 to
19:35:06 UTC on 24 December 2026, 2 hours 25 minutes of wall time on eight threads, with CI (below) sharing the
machine for its first 23 minutes. The sources of rtl/, constraints/ and flow/ and the sign-off configurations are
those of 2a1b7ab, whose first release run is described under Runs before it.

Base
----

The base part (``signoff-base``) built every stage from synthesis, the GDS and the hand-off views with their checks,
checked the routed DEF against the 1.3 release layout, ran ``signoff run signoff/doa_engine.toml -D build=build/flow
-j 8 --release`` and the project's own checks. It ended at about 18:24.

.. code-block:: text

   LEF READBACK PASS: build/flow/views/doa_engine.lef agrees with the GDS and the DEF
   LIBERTY PORTS PASS: every budgeted port meets its budget in 3 models, none more than 1 ps more optimistic than the routed design
   BASE LAYOUT PASS: build/flow/12_final.def has sha256 ce2d5c8bf48a71902fa72de5460ede3564e6812f558e0ca146289681b752eb69, the release layout of eco/irq_test/base_layout.sha256
   figures: bench_iteration_cycles=13187 bench_lanes=3 synth_cells=61241 die_area_um2=28206 core_area_um2=26754 cell_area_um2=12274 wire_length_um=4.9731e+05 power_mw=34.82 period_ns=0.938 setup_slack_ns=0.020008 hold_slack_ns=0.010669 timed_endpoints=69925 exceptions=26 excepted_endpoints=378 max_delays_ns=0.938 iteration_lane_cycles=39561
   SIGNOFF PASS doa_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   EQUIV PASS: 12_final_functional.v equals the RTL (23 s)
   SIM PASS: scan_shift_tb (15 s)
   SIM PASS: reset_x_tb (0 s)
   SIM PASS: reset_x_tb (1 s)
   SLVT PASS: 6.3% of the cells are SLVT, at most 32%
   UTILIZATION PASS: standard cells and macros fill 61.2% of the core, at most 65%
   ACCUMULATOR PASS: every feedback path closes in one cycle
   VIEW TIMING PASS: 28 port slacks of the views at most 0.1 ps above the block's constraints (largest excess 0.041 ps), and each of the 333 ports of the shift view timed where the block's constraints time it
   VIEW TIMING PASS: 28 port slacks of the views at most 1.0 ps above the block's constraints (largest excess 0.040 ps), and each of the 333 ports of the shift view timed where the block's constraints time it
   SPARE DISTANCE PASS: 910 spares in 35 complete groups, every standard cell within 23.0 um of one (at most 25)

The verdict lines and the five worst paths of each mode are in runs/signoff_excerpt.txt.

ECO
---

The ECO part (``eco-signoff``) then ran the ECO stages on that base: the logic stage, the proof of the change before
routing, the route of the touched nets with the DEF comparison, the final database, the GDS and views with their
checks, ``signoff run signoff/doa_engine_eco.toml -D build=build/eco/flow -j 8 --release`` and the own checks on the
ECO layout.

.. code-block:: text

   touched nets: 40
   PROOF PASS: 13_eco_logic_proof.v equals 1_synth.v register by register (20 s)
   cells added 0, removed 0, resized 0, moved 0
   rerouted nets that the change did not touch 1, clock nets rerouted 1
   supply shapes on V7 M8 V8 M9: 1675 in the base, 1675 in the ECO, the same
   COMPARE PASS: no cell added, removed, resized or moved, and the supply layers unchanged
   LEF READBACK PASS: build/eco/flow/views/doa_engine.lef agrees with the GDS and the DEF
   LIBERTY PORTS PASS: every budgeted port meets its budget in 3 models, none more than 1 ps more optimistic than the routed design
   PASS  frozen       11 of 11 items passed, 207 s
   PASS  goals        7 of 7 items passed, 0 s
   figures: bench_iteration_cycles=13187 bench_lanes=3 synth_cells=61482 die_area_um2=28206 core_area_um2=26754 cell_area_um2=12274 wire_length_um=4.9761e+05 power_mw=34.823 period_ns=0.938 setup_slack_ns=0.020983 hold_slack_ns=0.010669 timed_endpoints=69929 exceptions=26 excepted_endpoints=378 max_delays_ns=0.938 iteration_lane_cycles=39561
   SIGNOFF PASS doa_engine_eco: 31 passed; not applicable: antenna, rebuilt, levels
   EQUIV PASS: 12_final_equiv.v equals the RTL (22 s)
   SCAN SHIFT PASS
   RESET X PASS
   SLVT PASS: 6.3% of the cells are SLVT, at most 32%
   UTILIZATION PASS: standard cells and macros fill 61.2% of the core, at most 65%
   ACCUMULATOR PASS: every feedback path closes in one cycle
   VIEW TIMING PASS: 28 port slacks of the views at most 0.1 ps above the block's constraints (largest excess 0.045 ps), and each of the 333 ports of the shift view timed where the block's constraints time it
   VIEW TIMING PASS: 28 port slacks of the views at most 1.0 ps above the block's constraints (largest excess 0.027 ps), and each of the 333 ports of the shift view timed where the block's constraints time it
   SPARE DISTANCE PASS: 15 spares used, each off its ties and driving a net of its own, and 895 as built
   exit 0

The frozen check's figures: 0 cells added, removed, moved and resized, 42 nets rerouted (bound 42); its items ports,
pins, pin order, outline, base layers, clock tree (the new flop as the one exception), V7, M8, V8 and M9 each with 0
changes, and no name under frozen.except that matches no change. The scan shift simulation passed through all eight
chains, chain 3 with 2,353 flops. The ECO's routed DEF has sha256
e62affa3daad3c1ca4755f996d0ccd2b6f17de49f7557d1b0029e99e1f72881e, the same as the ECO run of 2a1b7ab below, and its
LEF abstract is byte for byte the base's and 1.3's (sha256 8e9aff2e2639528a2fd87c6bdd84159cd47be056a46fad2b5118b135c7876606).
The verdict lines and the five worst paths of each mode are in runs/signoff_excerpt_eco.txt.

Figures beside the base
-----------------------

Both columns come from this run's report.json files (the base column is the rebuilt 1.3 layout), in ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (1.3)
     - ECO
   * - setup, func, SS
     - +20.0
     - +21.0
   * - setup, shift, SS
     - +736.0
     - +736.0
   * - hold, func and shift, FF
     - +10.7
     - +10.7
   * - hold, func and shift, SS
     - +27.9
     - +27.9
   * - setup, func, FF
     - +168.8
     - +169.6
   * - irq output setup, func, SS
     - +353.6
     - +350.4
   * - irq output hold, func, SS
     - +149.3
     - +150.1
   * - accumulator report, worst (lane 1 acc_re_q)
     - +80.1
     - +80.1
   * - power at the workload, estimate
     - 34.820 mW
     - 34.823 mW
   * - IR drop, worst rail (VSS), estimate
     - 0.784%
     - 0.784%

The sign-off command chooses the reference register of the output budgets from the layout it reads:
u_core.u_reader.values_q[606] for irq in the base, u_core.u_reader.hold_q[133] in the ECO. The irq figure of +355.1
ps that eco/irq_test/README.rst gave for 1.3 before this run came from a development run; the release runs of the
base read +353.6 (this run and the base part of the 2a1b7ab run).

CI
--

``bash .ci/run`` on a clean clone of 9bae4a9 with an empty home folder and CI_CORES=4, beside the release run:
"ci: 24 passed, 0 failed", exit 0, 17:10:42 to 17:33:46 UTC (23 minutes).

Runs before it
--------------

The first release run was of commit 2a1b7ab, whose layout sources equal 9bae4a9's. Its base part, on a clean clone
from 14:37 UTC, ended at about 16:00 in "SIGNOFF PASS doa_engine: 30 passed" with every own check and the same DEF
hash, and was stopped at 16:09 in its ECO views. Its ECO part ran in a second clean clone of 2a1b7ab on a copy of the
base build folder (``make SIGNOFF_ARGS=--release eco-signoff``, 14:48 to 16:06 UTC) and passed 30 checks and every
own check, but failed the record check:

.. code-block:: text

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for doa_engine_eco: run once with --record, and commit it
   SIGNOFF FAIL doa_engine_eco (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels

The doa_engine_eco rows of runs/signoff.csv had left in release 1.3 with the 1.2 ECO's configuration. A ``--record``
run of the ECO configuration on that build ended in "SIGNOFF PASS doa_engine_eco: 30 passed" and its rows were
committed in 9bae4a9; with them the record check passes (18 of 18 items in the run above). The ECO sign-off of
9bae4a9 counts 31 passed against 30 because the record check is among them. CI on a clean clone of 2a1b7ab passed
24 of 24 steps in 24 minutes.

Not run
-------

Gate-level simulation with delays, ATPG, a layout at four lanes.
