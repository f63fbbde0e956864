Release 1.4
===========

Release 1.4 is not signed off. Its base, the rebuilt release 1.3 layout, passes sign-off with the release bars and
every own check. Its ECO layout passes 30 sign-off checks with the release bars and every own check, and fails the
record check alone, because runs/signoff.csv holds no row for the configuration doa_engine_eco.

Base
----

``make SIGNOFF_ARGS=--release signoff`` ran on a clean clone of commit 2a1b7ab beside the specification's lock, with
build linked to an empty folder, from 14:37 UTC, on eight threads while CI and the ECO run below shared the machine.
The base part (``signoff-base``: every stage from synthesis, the GDS and views with their checks, the base layout
check, the sign-off command and the own checks) ended at about 16:00:

.. code-block:: text

   BASE LAYOUT PASS: build/flow/12_final.def has sha256 ce2d5c8bf48a71902fa72de5460ede3564e6812f558e0ca146289681b752eb69, the release layout of eco/irq_test/base_layout.sha256
   figures: bench_iteration_cycles=13187 bench_lanes=3 synth_cells=61241 die_area_um2=28206 ... power_mw=34.82 period_ns=0.938 setup_slack_ns=0.020008 hold_slack_ns=0.010669 ...
   SIGNOFF PASS doa_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every own check passed (LEF read-back, port check, equivalence, scan shift, reset X on RTL and netlist, SLVT 6.3%,
utilization 61.2%, accumulator paths, view timing in both timers, spare distance 23.0 um). The run was then stopped
at 16:09 in the views of its ECO part, because its ECO sign-off could not end before the session's limit and would
have failed the record check as the run below did.

ECO
---

The ECO part ran in a second clean clone of the same commit, on a copy of the release run's base build folder taken
once its GDS was written (``make SIGNOFF_ARGS=--release eco-signoff``, 14:48 to 16:06 UTC): the ECO stages, the proof,
the route, the views and their checks, the sign-off command on doa_engine_eco with the release bars, and the own
checks on the ECO layout.

.. code-block:: text

   PROOF PASS: 13_eco_logic_proof.v equals 1_synth.v register by register (25 s)
   COMPARE PASS: no cell added, removed, resized or moved, and the supply layers unchanged
   figures: ... synth_cells=61482 ... power_mw=34.823 period_ns=0.938 setup_slack_ns=0.020983 hold_slack_ns=0.010669 ...
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for doa_engine_eco: run once with --record, and commit it
   SIGNOFF FAIL doa_engine_eco (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels

Every other check passed, frozen (11 of 11, the new flop as the clock tree's one exception) and goals (7 of 7: cells
added, removed, moved and resized at 0, nets rerouted within 42) among them. The own checks passed: LEF read-back,
port check, equivalence against the patched RTL, scan shift through all eight chains, reset X, SLVT 6.3%,
utilization 61.2%, accumulator paths, view timing (largest excess 0.045 ps in the router, 0.027 ps in OpenSTA) and
the spare check in its ECO mode ("15 spares used, each off its ties and driving a net of its own, and 895 as
built"). The ECO's LEF abstract is the 1.3 one.

The doa_engine_eco rows of runs/signoff.csv were taken out in release 1.3 together with the 1.2 ECO's configuration.
A ``--record`` run of the ECO configuration was started at 16:09 on the same build and had not ended when this was
written; the record check needs its rows committed. The report.json of the release-mode ECO run was emptied by that
run, so the figures above are taken from the run's log.

CI
--

``bash .ci/run`` on a clean clone of 2a1b7ab with an empty home folder and CI_CORES=4, beside both runs above:
"ci: 24 passed, 0 failed", exit 0, 14:37:36 to 15:01:45 UTC (24 minutes), with the patch applied to a copy, the
patched bench (8 of 8), the change proved on the synthesized netlist and the proof failing with one gate wrong.

Not run
-------

A single ``make signoff`` through both parts to its end, the ECO's record rows, gate-level simulation with delays,
ATPG.
