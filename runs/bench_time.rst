Sign-off bench time
===================

The sign-off bench runs in Verilator once for each plusargs entry of design.json. At commit f9679b1 it had twelve
runs, one test each, which took 58.4 s together, and the sign-off command noted that more than 40 s makes its
gate-level simulation and mutant checks slow. The bench now has four runs of the same twelve tests and takes 30.4 s.
Every case, check and FIGURE line is kept, and the workload run is unchanged.

Cause
-----

Verilator's build (about 60 s) is not counted in the figure, so the time is that of the runs, and it follows the clk
cycles simulated. The rate is set by the design at 40 to 60 us of simulated time a second, depending on the load of
the machine. The testbench's own processes take no measurable share of it: a run whose snapshot source drove no
random data between packets ran at the same rate.

Every run loaded the dictionary through the register port: 2,048 writes of nine reg_clk cycles each (48 clk cycles),
which is 98,560 clk cycles or about 2 s for each load. The twelve runs made fifteen loads, because reset_core loaded
again after its core reset and scaling loaded the growth case's dictionary after the other two. These loads made
1.48 million of the 2.71 million clk cycles. The handshake's synchronizers set the length of a write, so only the
number of loads could fall.

Two runs repeated work that reached nothing new. reset_reg sent its two cells twice, but its register-reset loops end
5,800 clk cycles after the load, inside the first cell, so the second pair ran the same data with the port idle.
backpressure held its first result for a fixed 20,000 clk cycles, while the next cell reaches the point at which it
waits for the result bank about 7,300 cycles after it starts.

Fix
---

``+test=`` takes a comma-separated list of tests, which run in order in one simulation, each from its own reset. The
SRAMs keep their words through a core reset (Interface, Resets) and DICT_PEAK is formed from the writes alone
(Interface, Cells and the dictionary). A test whose dictionary is already in the SRAMs therefore writes only the word
that holds the dictionary's peak again, under dict_lock, and then checks DICT_PEAK, dict_loaded and eight entries as
before. Every later result is bit-exact only if the SRAMs kept the other 2,044 entries. Note that the interface asks a
host to write all 2,048 entries after each lock. The bench departs from that only where the SRAMs were written in
the same run.

The tests that share a dictionary share a run, in an order that leaves each run's next dictionary in the SRAMs. The
long run starts with saturation and scaling on the uncalibrated dictionary of the saturation, weak_bins and loading
cases, and scaling ends with the growth case's. Its
dict_busy test now takes growth as the case with another dictionary (it took loading before), so the dictionary is
still in place. Its load under dict_lock leaves the calibrated dictionary of the remaining six tests. workload,
pivot_floor0 and reset_reg keep runs of their own, the first because power is taken over the whole workload run, and
the other two because their dictionaries are used by no other test. reset_reg also sets the case root of its run.

The other changes are these:

- reset_reg sends each cell of its case once, and the register-reset loops still run during the first cell.
- backpressure holds the first result for one cell time (13,909 clk cycles). The second result still follows 6,622
  cycles after the release.
- The watchdog restarts at each test, with 1,000 us a test as before, and a failing test ends its run.
- Each test of a run is forked. Verilator inlines every task, and a plain loop around the inlined tests made the
  bench's largest C++ file take 2,246 s to compile at -Os, against 907 s at f9679b1. Forked, it took 887 s, against
  868 s for f9679b1 on the same machine at the same time.

The workload run prints the same lines as before, FIGURE iteration_cycles 13187 and FIGURE lanes 3 included, over
the same 302,388 clk cycles, so its activity for power is that of f9679b1. iter_min still brings CELL_COUNT to 515
for the mutant on bit 9, and iter_max still runs fifteen iterations. A host that raises the next request in the
cycle in which it sees reg_ack low would save one reg_clk cycle of nine for each write, about 3% of the runs. It was
not made, because it would also change the workload run.

Runs before and after
---------------------

Before, at commit f9679b1, with
``signoff run signoff/doa_engine.toml --only design,bench -j 4 --out /var/cache/doa/h_bench/base0``:

.. list-table::
   :header-rows: 1

   * - Run
     - clk cycles
     - Loads
     - Time (s)
   * - test=workload,seed=1
     - 302,388
     - 1
     - 6.68
   * - test=backpressure,seed=2
     - 182,808
     - 1
     - 4.41
   * - test=reset_core,seed=3
     - 249,450
     - 2
     - 5.70
   * - test=reset_reg,seed=4,cases=reset_reg
     - 209,274
     - 1
     - 4.90
   * - test=first_access,seed=5
     - 102,958
     - 1
     - 2.19
   * - test=dict_busy,seed=6
     - 231,284
     - 2
     - 4.73
   * - test=framing,seed=7
     - 105,813
     - 1
     - 2.17
   * - test=pivot_floor0,seed=8
     - 126,548
     - 1
     - 2.63
   * - test=saturation,seed=9
     - 126,549
     - 1
     - 2.65
   * - test=iter_min,seed=10
     - 482,899
     - 1
     - 10.79
   * - test=iter_max,seed=11
     - 298,267
     - 1
     - 6.29
   * - test=scaling,seed=12
     - 293,981
     - 2
     - 6.04
   * - all
     - 2,712,219
     - 15
     - 58.4

After, on f9679b1 with the changes to tb/doa_engine_tb.sv and design.json's plusargs, with the same command and
``--out /var/cache/doa/h_bench/after1``. The long run is
``+test=saturation,scaling,dict_busy,framing,first_access,reset_core,backpressure,iter_max,iter_min +seed=9``.

.. list-table::
   :header-rows: 1

   * - Run
     - clk cycles
     - Loads
     - Time (s)
   * - test=workload,seed=1
     - 302,388
     - 1
     - 4.51
   * - test=reset_reg,seed=4,cases=reset_reg
     - 155,106
     - 1
     - 3.20
   * - test=pivot_floor0,seed=8
     - 126,548
     - 1
     - 1.84
   * - the long run, seed 9
     - 1,189,838
     - 3
     - 20.84
   * - all
     - 1,773,880
     - 6
     - 30.4

In the long run the tests took these clk cycles: saturation 126,549, scaling 196,334, dict_busy 133,646, framing
8,181, first_access 5,305, reset_core 54,488, backpressure 79,467, iter_max 200,624 and iter_min 385,245. The runs
simulate 1,664 us against 2,544 us before.

The time depends on the load of the machine, and the simulated cycles do not. These sign-off runs measured it:

.. list-table::
   :header-rows: 1

   * - Out folder
     - Bench
     - Checks, threads
     - Runs took (s)
   * - base0
     - f9679b1
     - design, bench, 4
     - 58.4
   * - base1
     - f9679b1 (a clean copy)
     - design, bench, 4
     - 57.4
   * - after0
     - as after1, without the fork
     - design, bench, 4
     - 29.3
   * - after1
     - final
     - design, bench, 4
     - 30.4
   * - gatesim
     - final
     - design, bench, gatesim, faults, 6
     - 34.6
   * - after
     - final
     - design, bench, coverage, mutants, 6
     - 40.7

In the run ``after`` the bench ran beside the coverage and mutant builds, and the command printed its 40 s note for
40.7 s. The binaries of base1 and after0, run one at a time and alternately on the same machine, took 57.3 and 47.3 s
against 33.6 and 37.1 s.

Mutants, coverage and gate-level simulation
-------------------------------------------

The release 1.1 run (run record Release 1.1) caught 26 of 30 mutants over all modules and 17 of 20 in control logic,
with survivors 13, 15, 17, 27, 99, 100 and 105. That record gives the coverage check as passed, without its figures.

``signoff run signoff/doa_engine.toml --only design,bench,coverage,mutants -j 6 --out /var/cache/doa/h_bench/after``
passed every check:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 232 s
   PASS  mutants      2 of 2 items passed, 1085 s
   lines | 99.073 % (at least 90), 1816 of 1833 covered
   branches | 98.343 % (at least 90), 653 of 664 covered
   all | 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
   control | 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

The survivors are the same seven. Mutant 4 (reciprocal_unit.sv:162) and mutant 106 are still caught by reset_reg.

``signoff run signoff/doa_engine.toml --only design,bench,gatesim,faults -j 6 --out /var/cache/doa/h_bench/gatesim``
ran the four runs on the synthesized and final netlists of the main build, from three random starts and from all
ones, and every run passed (gatesim 1,863 s). The long run took 912 to 929 s on the synthesized netlist. The three
planted faults of signoff/doa_engine.toml were each caught by the workload run.

Every run also passed in four states in the simulator (``tools/sim.sh``), with the same clk cycles as in Verilator.
The macro port check of the unit tests (``tests/unit/port_check.sh``) passed on the four runs with each of the 12 gated
clocks seen to open. Its build took 15 minutes with the final bench, and 41 minutes with the plain loop of after0 on a
more loaded machine. CI was not run as a whole.
