Release 1.3
===========

Release 1.3 is signed off. Its release run, ``make signoff`` with the sign-off command's release bars on a clean clone
of commit 3305220 with build linked to an empty folder, ended in SIGNOFF PASS for doa_engine with every own check
passing and exit status 0:

.. code-block:: text

   git clone REPOSITORY release && cd release && git checkout 3305220 && ln -s EMPTY_FOLDER build
   make SIGNOFF_ARGS=--release signoff

The clone stood beside the specification's lock, so the lock check compared it. The target built every stage from
synthesis, the GDS and the hand-off views with the LEF read-back, the port check of the timing models and the view
timing check in the router and in OpenSTA, then ran ``signoff run signoff/doa_engine.toml -D build=build/flow -j 8
--release``, and then the project's own checks on the routed layout. It ran from 06:36 to 07:45 UTC, 69 minutes of wall time on
eight threads, while CI and other runs shared the machine. Its routed DEF is byte for byte that of the first run
below, and its abstract that of release 1.2 (run record LEF abstract of release 1.3 against release 1.2).

Runs before it
--------------

The first release run, on a clean clone of commit 26df994 (05:00 to 06:09 UTC, 69 minutes), built the layout, its
views and every own check, which all passed, and its sign-off passed 29 checks but failed gatesim:

.. code-block:: text

   FAIL  gatesim      4 of 8 items passed, 2455 s
           fail final/test=workload,seed=1: fails from seed2: %Error: fakeregfile_128x64.v:37: Assertion failed in
           doa_engine_tb.dut.u_u_fac.u_macro: 'assert' failed.
   SIGNOFF FAIL doa_engine (not signed off): 29 passed; failed: gatesim; not applicable: frozen, antenna, rebuilt, levels

The register file model asserts that no address is read and written in one cycle. In the gate-level simulation from
the second random start state, u_fac's rclk had an edge at time zero, when the netlist's registers still held their
power-up values, and all four runs failed there and nowhere else. The runs from the other start states and from all
ones passed, and so had the sign-off runs of two earlier layouts of the same RTL (49efe83 and the record run). With
one gate for each port the read clock no longer shares its gate with the write clock, so the power-up state reaches
it alone. The model now leaves the edge at time zero out of the assertion. The first form of that fix (dbf0cd9)
tested ``$time`` outside the assertion, which the design check refuses and the mutant check's reader cannot read, and
its release run was stopped once those two checks had failed. The form in 3305220 keeps the assertion as before in
synthesis's view and adds ``|| $time == 0`` inside it for simulation. The layout sources are the same in all three
runs (the model is not a synthesis input), and sign-off's gate-level simulation of the first run's layout passed with
the model of dbf0cd9, whose test is the same in simulation (``signoff run signoff/doa_engine.toml --only gatesim
-D build=FIRST_RUN/build/flow``: PASS, 8 of 8 items).

Verdict lines
-------------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 63 s
   PASS  structure    7 of 7 items passed, 70 s
   PASS  placement    4 of 4 items passed, 108 s
   PASS  lvs          7 of 7 items passed, 315 s
   PASS  grid         7 of 7 items passed, 354 s
   PASS  parasitics   3 of 3 items passed, 360 s
   PASS  electrical   13 of 13 items passed, 360 s
   PASS  slack        45 of 45 items passed, 362 s
   PASS  corners      11 of 11 items passed, 362 s
   PASS  coverage     3 of 3 items passed, 370 s
   PASS  crossings    7 of 7 items passed, 518 s
   PASS  bench        8 of 8 items passed, 1054 s
   PASS  constrained  19 of 19 items passed, 1170 s
   PASS  clocks       16 of 16 items passed, 1170 s
   PASS  exceptions   3 of 3 items passed, 1170 s
   PASS  sdc          21 of 21 items passed, 1170 s
   PASS  equiv        6 of 6 items passed, 1286 s
   PASS  routing      6 of 6 items passed, 1406 s
   PASS  macros       15 of 15 items passed, 1476 s
   PASS  drc          3 of 3 items passed, 1646 s
   PASS  power        4 of 4 items passed, 1780 s
   PASS  ir           2 of 2 items passed, 1956 s
   PASS  rtl          7 of 7 items passed, 1961 s
   PASS  mutants      2 of 2 items passed, 2530 s
   PASS  gatesim      8 of 8 items passed, 2603 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       4 of 4 items passed, 110 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS doa_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The seven survivors of the mutant draw are those of releases 1.1 and 1.2. The excerpt with the five worst paths of
each mode is runs/signoff_excerpt.txt.

Own checks on the layout
------------------------

.. code-block:: text

   LEF READBACK PASS: build/flow/views/doa_engine.lef agrees with the GDS and the DEF
   LIBERTY PORTS PASS: every budgeted port meets its budget in 3 models, none more than 1 ps more optimistic than the routed design
   VIEW TIMING PASS: 28 port slacks of the views at most 0.1 ps above the block's constraints (largest excess 0.041 ps), and each of the 333 ports of the shift view timed where the block's constraints time it
   VIEW TIMING PASS: 28 port slacks of the views at most 1.0 ps above the block's constraints (largest excess 0.040 ps), and each of the 333 ports of the shift view timed where the block's constraints time it
   EQUIV PASS: 12_final_functional.v equals the RTL (17 s)
   SCAN SHIFT PASS
   RESET X PASS
   SLVT PASS: 6.3% of the cells are SLVT, at most 32%
   UTILIZATION PASS: standard cells and macros fill 61.2% of the core, at most 65%
   ACCUMULATOR PASS: every feedback path closes in one cycle
   SPARE DISTANCE PASS: 910 spares in 35 complete groups, every standard cell within 23.0 um of one (at most 25)

Figures
-------

The README's table gives the figures of this layout beside release 1.2's: setup +20.0 ps at SS (func, at the s_axis_*
inputs) and +736.0 ps (shift), hold +10.7 ps at FF in both modes, 61,241 synthesized and 70,697 placed cells with 910
spares, 2,277 hold buffers of which 217 end at SRAM inputs, 34.8 mW at the workload and 0.76% / 0.78% IR drop (both
estimates), 61.2% utilization, accumulator worst +80.1 ps, mutants 26 of 30 and 17 of 20.

Not run
-------

CI ran on a clean clone of commit 3305220 with an empty home folder and CI_CORES=4, beside its release run: "ci: 21 passed, 0 failed"
in 22 minutes 45 seconds, so its time on an idle machine was not measured. No metal-only change was made on a spare, and no layout at four lanes,
gate-level simulation with delays or ATPG was run. The SRAM figures, power and IR drop rest on the typical-only SRAM
views and are estimates.
