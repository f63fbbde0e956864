Release 1.3
===========

Release 1.3 is not yet signed off. Its release run is ``make signoff`` with the sign-off command's release bars on a clean clone
of commit 3305220 with build linked to an empty folder:

.. code-block:: text

   git clone REPOSITORY release && cd release && git checkout 3305220 && ln -s EMPTY_FOLDER build
   make SIGNOFF_ARGS=--release signoff

The clone stood beside the specification's lock, so the lock check compared it. The target built every stage from
synthesis, the GDS and the hand-off views with the LEF read-back, the port check of the timing models and the view
timing check in the router and in OpenSTA, then ran ``signoff run signoff/doa_engine.toml -D build=build/flow -j 8
--release``, and then the project's own checks on the routed layout. The run was in progress when this record was written.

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

To come from the run of 3305220.

Own checks on the layout
------------------------

On the first run's layout, which the run of 3305220 rebuilds from the same layout sources, every own check passed:

.. code-block:: text

   LEF READBACK PASS: build/flow/views/doa_engine.lef agrees with the GDS and the DEF
   LIBERTY PORTS PASS: every budgeted port meets its budget in 3 models, none more than 1 ps more optimistic than the routed design
   VIEW TIMING PASS: 28 port slacks of the views at most 0.1 ps above the block's constraints (largest excess 0.041 ps), and each of the 333 ports of the shift view timed where the block's constraints time it
   VIEW TIMING PASS: 28 port slacks of the views at most 1.0 ps above the block's constraints (largest excess 0.040 ps), and each of the 333 ports of the shift view timed where the block's constraints time it
   EQUIV PASS: 12_final_functional.v equals the RTL (23 s)
   SCAN SHIFT PASS
   RESET X PASS
   SLVT PASS: 6.3% of the cells are SLVT, at most 32%
   UTILIZATION PASS: standard cells and macros fill 61.2% of the core, at most 65%
   ACCUMULATOR PASS: every feedback path closes in one cycle
   SPARE DISTANCE PASS: 910 spares in 35 complete groups, every standard cell within 23.0 um of one (at most 25)

Figures
-------

The figures of the first run's layout are those of the README's table.

Not run
-------

CI ran on a clean clone of commit 3305220 with an empty home folder and CI_CORES=4, beside its release run: "ci: 21 passed, 0 failed"
in 22 minutes 45 seconds, so its time on an idle machine was not measured. No metal-only change was made on a spare, and no layout at four lanes,
gate-level simulation with delays or ATPG was run. The SRAM figures, power and IR drop rest on the typical-only SRAM
views and are estimates.
