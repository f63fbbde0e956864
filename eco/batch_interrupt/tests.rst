Batch interrupt tests
=====================

The batch count of release 1.2 is tested by the sign-off testbench through the ports alone, from the interface
document (Register port, Concurrent requests and Resets). The tests stand in ``tb/batch_checks.svh``, which
``tb/doa_engine_tb.sv`` includes, and run inside four existing tests of the bench, so the bench keeps its runs. Both
files reach the patched copy as hunks of ``batch_interrupt.patch``. The same hunks move the 1.1 checks of the
register map to the 1.2 map in the bench and in ``tests/unit/shell_tb.sv``: 0x0009 is now BATCH, 0x000A is the
first address outside the map, and IRQ_ENABLE reads back 0x1F00 after a write of all ones. Without them the 1.1
bench fails first_access on the patched RTL.

The sign-off command gives Verilator the folder of every source as an include path, so the include needs no entry
in the design description. A Verilator build of the patched copy by hand needs ``-I build/eco/src/tb``.

Aimed accesses
--------------

A meeting case of the interface document needs a register access executed in a given clk cycle, while the request
is raised on reg_clk and crosses into the clk domain. The bench aims through the ports:

- clk (938 ps) and reg_clk (5 ns) come back to the same phase every 2,345 ns, which is 2,500 clk cycles and 469
  reg_clk cycles. A request raised from a clk edge a whole number of such periods after another is executed the
  same number of cycles after its edge.
- irq is registered from the sticky bits and IRQ_ENABLE, so it shows an event, or a write that takes effect, two
  cycles after the cycle in which it happens.
- A calibration cell (iter_min0, ITERATIONS 0) on an idle engine gives the lag from the snapshot to cell_done on
  irq, and a clear of cell_done from a clk edge chosen well clear of both clocks' edges gives the lag from that
  edge to the execution. In both simulators the cell's events are seen 724 cycles after the snapshot is handed to
  the source and the clear 15 cycles after its edge.
- Each trial raises its access from an edge of the calibrated phase and hands the same cell to the source so many
  cycles earlier that the event falls 1 cycle before, in, or 1 cycle after the cycle of the access.

Every trial checks that its snapshot was taken in the calibrated cycle and that irq shows the cell's event in the
predicted cycle. The access side is checked by the three offsets, whose outcomes differ in each meeting case, so
an aim one cycle off fails the trial next to it.

Tests
-----

.. list-table::
   :header-rows: 1

   * - Test of the bench
     - Checks
   * - first_access, register
     - BATCH resets to 0. It reads back 0x5A, 0xA5 and 0xFF with bits 31:8 at 0 after writes with those bits set,
       and 0 after a write of 0x100. A refused write to 0x000A or 0x0019, and writes to DICT_PEAK, CELL_COUNT and
       LOADING, leave it alone. 0x000A, 0x000B and 0x0019 are refused with reg_err. IRQ_ENABLE reads 0x1000 and
       0x0F00 after writes of 0x1000 and 0xFFFF_EFFF, and 0x1F00 after all ones.
   * - first_access, BATCH 0 and 1
     - With BATCH at 0 a cell sets cell_done alone. With BATCH at 1 batch_done rises on irq in the same cycle as
       cell_done did in the calibration. irq then follows the enables: 0 with 0x0E00, 0x0000 and 0x0F00 (after
       bits 11:8 are cleared at once, which leaves batch_done set), 1 with 0x0100 and 0x1F00. Writes of 0 and of
       0xFFFF_EFFF to STATUS leave batch_done set, and a write of 0x1000 clears it and drops irq.
   * - first_access, BATCH 3
     - batch_done is set by the third and the sixth cell only, each in the cycle of its cell_done.
   * - first_access, write at or below the count
     - BATCH written to 1 at count 2 and at count 1: the write sets nothing, and the next cell ends the batch.
       BATCH 2 written between them counts from 0.
   * - first_access, BATCH write in the cycle of cell_done
     - BATCH 2 with one cell counted, then 3 written 1 cycle before, in, and 1 cycle after the cycle of the second
       cell's cell_done. Written before, the cell sets nothing and counts as the first of three cells of the new batch.
       Written in or after it, the cell sets batch_done and the new batch ends after three more cells.
   * - first_access, clear in the setting cycle
     - With batch_done and cell_done set and IRQ_ENABLE at 0x1000, a write of 0x1100 to STATUS 1 cycle before the
       next cell's events drops irq for exactly one cycle and leaves both bits set. In their cycle both stay set and
       irq does not move. 1 cycle after, irq falls in the following cycle and both bits read 0.
   * - first_access, read in the event cycle
     - STATUS read 1 cycle before, in and 1 cycle after the cycle in which batch_done is set gives 0x002, 0x006 and
       0x1106 (mask 0x1F06, result_pending rising one cycle before the sticky bits), and BATCH read in that cycle
       gives 1.
   * - first_access, reg_rst_n in mid-batch
     - BATCH 2, one batch done and batch_done left set, one cell counted. The first access after each of three
       reg_rst_n pulses reads BATCH as 2, reads STATUS as 0x1102 and clears batch_done and cell_done, and irq does
       not move before that clear. The next cell ends the batch. A BATCH write as the first access after a fourth
       pulse reads back.
   * - first_access, rst_n in mid-batch
     - BATCH 2, batch_done set, one cell counted, irq 1. irq falls with rst_n. The first access after each of four
       pulses reads BATCH as 0, reads STATUS as 0, writes BATCH (it reads back 0x81) and writes STATUS. IRQ_ENABLE
       reads 0, and BATCH reads 0 again after the fourth pulse.
   * - reset_core
     - BATCH 2 and IRQ_ENABLE 0x1000 before the cells of the mid-traffic core reset, so that one cell is counted
       when rst_n falls. After the reset and the next cell BATCH and IRQ_ENABLE read 0 and batch_done is clear.
   * - reset_reg
     - BATCH is set to the test's cell count before its first cell is done. reg_rst_n is pulsed after the first
       result, and the first access reads BATCH back. irq must rise exactly once, with the last cell, while all
       results but the last have been taken. After the register resets of the dictionary reads batch_done, BATCH,
       IRQ_ENABLE and irq keep their values.
   * - iter_min
     - Its long count of cells runs with BATCH at 0 up to the 256th cell since the core reset, with irq enabled for
       batch_done, which must stay clear. BATCH 255 then gives exactly one batch_done, with the 255th cell after the
       write (irq rises while 254 of its results have been taken), and the count goes on to 515 cells as before.

Cycles added
------------

.. list-table::
   :header-rows: 1

   * - Test
     - clk cycles before
     - clk cycles after
   * - first_access
     - 102,958
     - 155,447
   * - reset_core
     - 249,450
     - 249,626
   * - reset_reg
     - 209,274
     - 209,429
   * - iter_min
     - 482,899
     - 483,251

The figures are from the 1.1 bench at its committed state and the same bench with these hunks, in Verilator. The
53,200 cycles added are about 50 us of simulated time, 0.7 to 1.0 s at the 50 to 76 us/s at which Verilator ran the
bench in the sign-off runs below. first_access holds 40 cells of ITERATIONS 0 and ten waits for the calibrated
phase.

Planted faults
--------------

``faults/count_reg_reset.patch`` restarts the batch count while reg_rst_n holds the register handshake in reset. Its
paths are those of the patched copy (``build/eco/src``), for a ``[[fault]]`` entry of the ECO's sign-off
configuration that must fail the bench.

The sign-off command was run on a copy of the project whose bench runs most tests in one run, with the RTL patch and
these hunks applied by ``make eco-src``, and with the ECO's configuration plus this fault:
``signoff run CONFIG --only design,bench,coverage,mutants,faults -j 6``.

.. list-table::
   :header-rows: 1

   * - Run of the bench
     - Without the fault
     - With the fault
   * - test=workload,seed=1
     - pass, 6.8 s
     - pass
   * - test=reset_reg,seed=4
     - pass, 3.2 s
     - fails: "BATCH 2 across register resets: irq rose 0 times"
   * - test=pivot_floor0,seed=8
     - pass, 2.4 s
     - pass
   * - test=saturation,...,iter_min,seed=9
     - pass, 21.7 s
     - fails in first_access: "BATCH 2 after the register reset: irq rose at none and fell at none, expected rises
       at 520322"

The four runs took 34.1 s together, on a machine shared with other runs (load about 8). The faults check passed 4 of
4, the three faults of the base included.

Each fault below was also planted by hand in a copy of the patched RTL and run in the four-state simulator on the
four tests that hold batch checks. "fails" names the tests that failed, "-" a test that passed.

.. list-table::
   :header-rows: 1

   * - Fault
     - Change
     - Fails
   * - count_reg_reset.patch
     - the count restarts while reg_rst_n holds the handshake in reset
     - first_access, reset_reg
   * - write wins
     - a BATCH write in the cycle of cell_done keeps that cell from ending the old batch
     - first_access
   * - meeting cell counts
     - the cell of that cycle counts towards the new batch
     - first_access
   * - clear wins
     - a write-one-to-clear in the cycle of its event clears the bit
     - first_access
   * - count at BATCH 0
     - the count runs while BATCH is 0
     - iter_min
   * - count bit 7
     - bit 7 of the count held at 0
     - iter_min
   * - no restart at done
     - the count goes on past a completed batch
     - first_access
   * - no restart at write
     - a BATCH write leaves the count
     - first_access
   * - enable ignored
     - irq from batch_done without IRQ_ENABLE[12]
     - first_access
   * - enable from bit 11
     - batch_done enabled by IRQ_ENABLE[11]
     - first_access, reset_reg, iter_min
   * - BATCH not reset
     - BATCH kept across rst_n
     - first_access, reset_core, iter_min
   * - count not reset
     - the count kept across rst_n
     - -
   * - batch_done not reset
     - STATUS.batch_done kept across rst_n
     - all four
   * - read bit 0
     - BATCH bit 0 reads 0
     - first_access
   * - read bit 8
     - BATCH bit 7 also reads on bit 8
     - first_access
   * - hole accepted
     - 0x000A answered without reg_err
     - first_access
   * - no clear of bit 12
     - STATUS[12] is not write-1-to-clear
     - first_access
   * - clear from bit 11
     - batch_done cleared by a 1 in bit 11
     - first_access
   * - STATUS bypass
     - STATUS shows batch_done in the cycle that sets it
     - first_access
   * - late batch_done
     - batch_done set one cycle after cell_done
     - first_access
   * - write on DICT_PEAK
     - a write to DICT_PEAK also writes BATCH
     - first_access
   * - enable not writable
     - IRQ_ENABLE[12] ignores writes
     - first_access, reset_reg, iter_min

The table comes from the 1.1 bench at its committed state with these hunks, one test a run. On the bench that runs most
tests in one run, every fault fails that run, and reset_reg where the table names it, while "count not reset"
passes them all. "batch_done not reset" also fails reset_core and reset_reg in four states because the bit starts unknown there.

Mutant check
------------

The mutant check of the same sign-off run drew 30 mutants over all modules and 20 in control logic. 26 of 30 were
caught (2 others proved equivalent) and 17 of 20, against bars of 26 and 14. None of the 50 lies in the batch logic
(batch_q, batch_count_q, sticky_q[4], irq_enable_q[4] or the BATCH read path), so no survivor there needed a test.
The survivors are those of release 1.1: the lane store's clock gate, solve_pass busy, the lane table's column row
and the diagonal saturation in the draw over all modules, and bin_power_unit track_totals, the sequencer's bank
compare and the handshake reset synchronizer in the control draw. A run on the 1.1 bench at its committed state
with these hunks gave the same draw and figures. The hand-made faults above stand in for mutants of the batch logic.

Not tested
----------

- The restart of the count at rst_n cannot be seen at the ports. rst_n also returns BATCH to 0, the count does not
  move while BATCH is 0, and BATCH becomes nonzero only by a write, which restarts the count. The fault that keeps
  the count across rst_n passed every test.
- A read of BATCH in the cycle of its own write cannot be made, because requests are executed one at a time. The
  read in the cycle of batch_done is tested.
- BATCH 255 is checked by the cell count at which batch_done rises, not to the cycle. The cycle is checked at
  BATCH 1, 2 and 3.
- Both resets together in mid-batch were not run. BATCH and the count are checked after each reset alone.
- The aimed trials run at the phase of reg_clk that the seed of each run gives, one phase a run. Four-lane builds,
  gate-level runs and other clock periods were not run with these tests.
