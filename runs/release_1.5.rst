Release 1.5
===========

Release 1.5 is signed off. Its release run, ``make signoff`` with the sign-off command's release bars on a clean clone
of commit 48033d9 with build linked to an empty folder, ended in SIGNOFF PASS for doa_engine with every own check
passing and exit status 0:

.. code-block:: text

   git clone REPOSITORY release && cd release && git checkout 48033d9 && ln -s EMPTY_FOLDER build
   make SIGNOFF_ARGS=--release signoff

The clone stood beside the specification's lock, so the lock check compared it. The target built every stage from
synthesis, the GDS and the hand-off views with the LEF read-back, the port check of the timing models and the view
timing check in the router and in OpenSTA, the SRAM report, then ran ``signoff run signoff/doa_engine.toml -D
build=build/flow -j 8 --release``, and then the project's own checks on the routed layout. It ran from 09:21:23 to
10:17:35 UTC, 56 minutes of wall time on eight threads, with CI sharing the machine for its first 20 minutes.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2246 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_iteration_cycles=13187 bench_lanes=3 synth_cells=62145 die_area_um2=28206 core_area_um2=26754
     cell_area_um2=12409 wire_length_um=5.1062e+05 power_mw=34.824 period_ns=0.938 setup_slack_ns=0.02755
     hold_slack_ns=0.013028 timed_endpoints=70825 exceptions=26 excepted_endpoints=378 max_delays_ns=0.938
     iteration_lane_cycles=39561
   SIGNOFF PASS doa_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels

runs/signoff_excerpt.txt holds every verdict line of this run and its five worst paths of each mode. The own checks
printed:

.. code-block:: text

   LEF READBACK PASS: build/flow/views/doa_engine.lef agrees with the GDS and the DEF
   LIBERTY PORTS PASS: every budgeted port meets its budget in 3 models, none more than 1 ps more optimistic than the routed design
   EQUIV PASS: 12_final_functional.v equals the RTL (16 s)
   SIM PASS: scan_shift_tb (15 s)
   SLVT PASS: 7.1% of the cells are SLVT, at most 32%
   UTILIZATION PASS: standard cells and macros fill 61.7% of the core, at most 65%
   ACCUMULATOR PASS: every feedback path closes in one cycle
   VIEW TIMING PASS: 28 port slacks of the views at most 0.1 ps above the block's constraints (largest excess 0.048 ps), ...
   VIEW TIMING PASS: 28 port slacks of the views at most 1.0 ps above the block's constraints (largest excess 0.041 ps), ...
   SPARE DISTANCE PASS: 910 spares in 35 complete groups, every standard cell within 23.0 um of one (at most 25)

The reset check passed on the RTL and on the netlist (``SIM PASS: reset_x_tb``, twice). The routed DEF has the
sha256 of the development build below, 6c7976132498388d2de779bddf8d40b57dd98802bf37e9b8cf222171ff4460e2, and the LEF
abstract that of releases 1.2 to 1.4, so every figure of the development run and the ``--record`` run holds for the
release layout; the figures of this run's report equal them.

CI on a clean clone of 48033d9 with an empty home folder and CI_CORES=4, beside the release run: "ci: 20 passed, 0
failed", exit 0, 09:21:43 to 09:42:07 UTC (20 minutes).

Development run
---------------

The first layout of the repaired RTL was built in a working build with ``make NUM_CORES=8 signoff`` from 07:23 to
08:27 UTC (64 minutes on eight threads), on the layout sources of commit afcfc1c (rtl/, constraints/ and flow/, which
no later commit of the release changes). The flow reached GDS with no overflow at global route and no router
violation. Its final timing read +27.2 ps of setup at SS (u_core.u_bin_power.u_normalizer.out_exponent_n[0], at the
end of the normalizer that widened to 47 bits) and +13.0 ps of hold at FF. Every own check passed, and the sign-off
command failed two checks:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 2108 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
           note: survivor 4 (all): rtl/reciprocal_unit.sv:162: u_core.u_reciprocal.g_step[19].g_complement.divisor_n[13] stuck at 0
   FAIL  record       17 of 18 items passed, 0 s
           fail wire_length_um: 5.1062e+05, recorded as 4.97e+05 (within 9.94e+03)
   SIGNOFF FAIL doa_engine (not signed off): 28 passed; failed: mutants, record; not applicable: frozen, antenna, rebuilt, levels

Mutant 4 is the reciprocal unit's divisor fault, which the bench had caught through the case reset_reg/backpressure.
Under the repaired arithmetic no bin of that case changes with the fault, and its inputs are locked. The case
clean_source of commit e579c29 holds a cell at s = 0.31 whose bin 103 changes with the fault at three lanes (bin 90
of another cell at four lanes), and with it the planted fault fails the bench again. The record check failed because
the layout is new: the routed wire is 2.7% longer than 1.4's.

A ``--record`` run of e579c29 on the same build (``signoff run signoff/doa_engine.toml -D build=build/flow -j 8
--record``, 08:42 to 09:20 UTC, beside CI) ended in "SIGNOFF PASS doa_engine: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, record", with mutants at 26 of 30 over all modules and 18 of 20 in the control logic, and
its rows are committed in runs/signoff.csv (621e727).

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2173 s
   PASS  size         2 of 2 items passed, 61 s
           cells: 61844 cells (at most 75000), buffers and ties aside; 50000 planned
   PASS  ir           2 of 2 items passed, 1320 s
           drop/VDD: 0.85271 % (at most 3), 5.97 mV at clkbuf_3_1__f_clk (46.818, 116.91)
           drop/VSS: 0.73971 % (at most 3), 5.18 mV at clkbuf_3_1__f_clk (46.818, 116.64)
   figures: bench_iteration_cycles=13187 bench_lanes=3 synth_cells=62145 die_area_um2=28206 core_area_um2=26754
     cell_area_um2=12409 wire_length_um=5.1062e+05 power_mw=34.824 period_ns=0.938 setup_slack_ns=0.02755
     hold_slack_ns=0.013028 timed_endpoints=70825 exceptions=26 excepted_endpoints=378 max_delays_ns=0.938
     iteration_lane_cycles=39561

The routed DEF of the development build has sha256 6c7976132498388d2de779bddf8d40b57dd98802bf37e9b8cf222171ff4460e2,
and its LEF abstract is byte for byte that of releases 1.2 to 1.4 (sha256
8e9aff2e2639528a2fd87c6bdd84159cd47be056a46fad2b5118b135c7876606).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (ECO layout)
     - Release 1.5, development build
   * - setup at SS, func / shift (ps)
     - +21.0 / +736.0
     - +27.6 / +733.5
   * - hold at FF, func / shift (ps)
     - +10.7 / +10.7
     - +13.0 / +13.0
   * - synthesized cells
     - 61,129 (patched RTL)
     - 62,145
   * - placed standard cells, cell area
     - 70,697, 12,273.6 um2
     - 71,556, 12,409.0 um2
   * - accumulator paths, worst
     - +80.1 ps
     - +55.8 ps
   * - power at the workload, estimate
     - 34.823 mW
     - 34.824 mW
   * - clock gates
     - 268
     - 267

CI on a clean clone of e579c29 with an empty home folder and CI_CORES=4 (08:41 to 09:02 UTC, beside the record run)
ended in "ci: 20 passed, 0 failed", with the mutants at 26 of 30 and 18 of 20.

Not run
-------

Gate-level simulation with delays, ATPG and a layout at four lanes were not run. The SRAM paths, the power and the IR
drop rest on the typical-only SRAM views and are estimates.
