Interrupt line test tests
=========================

irq_test is tested by the sign-off testbench through the ports alone, from the interface document (Registers,
Register port, Concurrent requests and Resets). The tests stand in ``tb/irq_test_checks.svh``, which
``tb/doa_engine_tb.sv`` includes after the batch checks, and run in first_access after the batch checks, so the
bench keeps its runs and the locked register tests run before them unchanged. Both files reach the patched copy as
hunks of ``irq_test.patch``, and the bench hunk is the include and one call. The same patch carries the interface
document's hunk, which is why the copy also holds ``doc/interface.rst``.

The sign-off command gives Verilator the folder of every source as an include path, so the include needs no entry
in the design description. A build by hand needs the copy's ``tb`` folder as an include path.

Aimed accesses
--------------

The exact cycles are checked as the batch tests check theirs. Both clocks come back to the same phase every 2,500
clk cycles, and a request raised from a clk edge a whole number of such periods after another is executed the same
number of cycles after its edge. The calibration of the batch checks is run again on an idle engine with iter_min0
loaded, which gives the lag from an aim point to the cycle in which irq shows a write-one-to-clear of cell_done, and
the lag from a snapshot to the cycle in which irq shows its cell's cell_done (724 cycles in both simulators).

A keyed write executed in cycle N must move irq at the end of cycle N+1, the edge at which it follows a
write-one-to-clear executed in cycle N. An aimed keyed write is therefore checked to move irq exactly once, in the
cycle in which the calibration saw the clear. In the meeting trials the keyed write is aimed 1 cycle before, in, and
1 cycle after the cycle at whose end cell_done is set, and the outcomes differ by offset, so an aim one cycle off
fails the trial next to it.

The fall of irq with rst_n is counted in clk edges from the fall of the port, which is placed 0.13 of a period ahead
of an edge. The registers take their reset values at the third edge, and irq must fall there while irq_test is at 1.
A term of irq_test that lacks the register's own reset holds irq to the fourth edge. The bench's own check, irq at 0
once rst_n has been low for four clk cycles, sees that only at some phases of the reset.

Tests
-----

.. list-table::
   :header-rows: 1

   * - Part of first_access
     - Checks
   * - locked register tests
     - The bench's own tests run before these on the patched copy: IRQ_ENABLE resets to 0, and writes of all ones
       and of 0xFFFF_EFFF read back 0x1F00 and 0x0F00 with irq unchanged.
   * - keyed set, read back and clear
     - A keyed write of 0xA500_8000 reads back 0x8000 and raises irq, and ID, CTRL, STATUS, ITERATIONS, LOADING,
       PIVOT_FLOOR, CELL_COUNT, DICT_PEAK and BATCH read as before it. 0xA500_0000 reads 0 and drops irq. irq moves
       once each way.
   * - keyed writes leave the enables
     - With the enables at 0x1500, keyed writes of 0xA5FF_FFFF and 0xA500_8A00 read 0x9500, and 0xA5FF_7FFF reads
       0x1500. 0xA500_9F00 with the enables at 0 reads 0x8000.
   * - unkeyed writes leave irq_test
     - With irq_test at 1 and bit 15 of the data at 0, writes with bits 31:24 at 0x00, 0xFF, 0x5A and each of the
       eight values one bit away from 0xA5, and with 0xA5 in bits 23:16 or 7:0, load the enables from bits 12:8 and
       read irq_test as 1. After a keyed clear, the same keys with bit 15 at 1 read it as 0, as do 0xFFFF_FFFF
       (0x1F00) and 0xFFFF_EFFF (0x0F00). No sticky bit is set, so irq falls once, with the keyed clear.
   * - the key elsewhere
     - The key and bit 15 are written to each of the nine other registers with their own values in bits 14:0,
       written to 0x000A, 0x0013 and a DICT address, which refuse them, and put on reg_wdata with a read of
       IRQ_ENABLE. irq_test and irq stay at 0, LOADING and PIVOT_FLOOR read their values with bit 15 set, and once
       those two are written back every other register reads as before.
   * - irq with irq_test alone, aimed
     - With every enable at 0, an aimed keyed set raises irq exactly in the calibrated cycle, and STATUS reads 0x002.
       An aimed keyed clear drops it exactly in that cycle.
   * - irq with sticky bits
     - A cell run with irq_test at 1 sets cell_done (STATUS 0x102) and irq does not move. Cleared, irq_test leaves
       irq at 0 with cell_done pending and not enabled. With IRQ_ENABLE at 0x0100 and cell_done pending, keyed writes
       set, clear and set irq_test (reading 0x8100 and 0x0100) and irq does not move. A write-one-to-clear of
       cell_done and then a write of 0 to the enables, while irq_test is 1, leave irq at 1, and an aimed keyed clear
       then drops it in the calibrated cycle.
   * - keyed set around cell_done
     - IRQ_ENABLE 0x0100. A keyed set 1 cycle before the cycle of cell_done raises irq 1 cycle before the event's
       cycle. In that cycle and 1 cycle after it, irq rises in the event's cycle. Each reads 0x8100 with cell_done
       set, and a keyed clear then leaves irq at 1.
   * - keyed clear around cell_done
     - IRQ_ENABLE 0x0100 and irq_test at 1. A keyed clear 1 cycle before the cycle of cell_done drops irq for
       exactly one cycle. In that cycle and 1 cycle after it, irq does not move. Each reads 0x0100 with cell_done set.
   * - write-one-to-clear around cell_done
     - IRQ_ENABLE 0x8100. A write of 0x100 to STATUS 1 cycle before, in and 1 cycle after the cycle of cell_done never
       moves irq. cell_done reads 1 after the first two and 0 after the third.
   * - reg_rst_n in every cycle of a keyed write
     - Sixteen keyed writes that invert irq_test, with 0x0D in bits 12:8, each cut by reg_rst_n 0 to 15 reg_clk
       cycles after its request, while two cells run with IRQ_ENABLE at 0x1200. IRQ_ENABLE reads 0x1200 or 0x9200,
       an acknowledged write is done, irq equals irq_test, and irq moves once for each write done (14 of 16 at
       seed 9).
   * - reg_rst_n alone
     - With irq_test at 1 the first access after a reg_rst_n pulse reads 0x9200 and irq has not moved. The first
       accesses after three more pulses are a keyed clear, a keyed set and an unkeyed write of 0, which reads 0x8000.
   * - rst_n in mid-traffic
     - irq_test at 1 is the only source of irq. Two cells are sent at 50% sink readiness, and rst_n falls with both
       snapshots taken and 40 beats of the first result streamed. irq falls at the third clk edge and stays at 0, and
       the first access reads IRQ_ENABLE as 0.
   * - first access after rst_n
     - A keyed set as the first access after a pulse reads 0x8000 and raises irq. irq falls at the third edge of
       the next pulse, and the first access after it reads 0.
   * - rst_n in every cycle of a keyed write
     - 0xA500_9F00 cut by rst_n in every clk cycle from its request to four cycles past the length of a read
       handshake (43 cycles at seed 9). Every write
       is acknowledged without reg_err, IRQ_ENABLE reads 0 (done before the reset) or 0x8000 (done after it, so the
       enables stay at 0), and irq agrees. Both outcomes must occur (33 before and 10 after at seed 9).

Cycles added
------------

.. list-table::
   :header-rows: 1

   * - Test
     - clk cycles before
     - clk cycles after
   * - first_access, alone
     - 155,452
     - 200,825
   * - first_access, in the fourth run of the design description
     - 57,794
     - 103,199

The figures are the patched copy without and with these hunks, at seed 9. In the fourth run the SRAMs already hold
the dictionary of iter_min0, so first_access writes 4 of its 2,048 words. The 45,400 cycles added are about 43 us of
simulated time. Most of them are the calibration and twelve aimed trials, each of which waits up to one common
period of the clocks.

Planted faults
--------------

``faults/irq_term_without_reset.patch`` makes irq take irq_test in the cycles of the core reset, as a term ORed into
irq's data input without the register's own reset would (design review K2). Its paths are those of the patched copy
(``build/eco/src``), for a ``[[fault]]`` entry of the ECO's sign-off configuration that must fail the bench.

.. list-table::
   :header-rows: 1

   * - Run of the bench
     - Without the fault
     - With the fault
   * - test=workload,seed=1
     - pass
     - pass
   * - test=reset_reg,seed=4
     - pass
     - pass
   * - test=pivot_floor0,seed=8
     - pass
     - pass
   * - test=saturation,...,iter_min,seed=9
     - pass
     - fails in first_access: "core reset in mid-traffic: irq fell at clk edge 4 after rst_n fell, expected the
       third"

The outcomes are the same in Verilator and in the four-state simulator, on a copy made by applying the patch and
then the fault. In Verilator the fourth run went on to report the fall at the fourth edge again with the keyed set
after rst_n, and the bench's own "irq is 1 while rst_n is asserted" in the keyed writes cut by rst_n. The sign-off
command's faults check was not run.

Each fault below was planted by hand in a copy of the patched RTL and run on the four runs of the design
description in the four-state simulator. Every fault failed the fourth run, which holds first_access, at the first
message given, and passed the other three unless the table says otherwise.

.. list-table::
   :header-rows: 1

   * - Fault
     - Change
     - First message
   * - irq_term_without_reset.patch
     - irq takes irq_test in reset
     - core reset in mid-traffic: irq fell at clk edge 4 after rst_n fell
   * - cleared by reg_rst_n
     - irq_test cleared while the handshake is in reset
     - keyed write with reg_rst_n at cycle 6 was acknowledged but not done
   * - no key
     - every write to IRQ_ENABLE loads irq_test and the enables
     - IRQ_ENABLE reads 0x9F00 after all ones (the locked test)
   * - keyed write loads the enables
     - the enables are loaded by every write
     - keyed writes: IRQ_ENABLE reads 0x9F00 after a write of 0xA5FF_FFFF, expected 0x9500
   * - unkeyed write loads irq_test
     - irq_test is also loaded by every unkeyed write
     - IRQ_ENABLE reads 0x9F00 after all ones (the locked test)
   * - key from bits 31:28
     - 0xA in bits 31:28 is taken as the key
     - unkeyed writes: IRQ_ENABLE reads 0x1100 after a write of 0xA400_1800, expected 0x9800
   * - key without bit 24
     - bits 31:25 alone are compared
     - unkeyed writes: IRQ_ENABLE reads 0x1100 after a write of 0xA400_1800, expected 0x9800
   * - key without bit 31
     - bits 30:24 alone are compared
     - unkeyed writes: IRQ_ENABLE reads 0x0200 after a write of 0x2500_0900, expected 0x8900
   * - not reset by rst_n
     - irq_test has no reset
     - irq is x, expected 0 (all four runs fail)
   * - irq early
     - irq takes the keyed write's bit 15 in the cycle of the write
     - keyed set aimed: irq rose 1 cycle before the calibrated cycle
   * - irq late
     - irq takes irq_test through one more register
     - keyed set aimed: irq rose 1 cycle after the calibrated cycle
   * - read at bit 14
     - irq_test reads back at bit 14
     - keyed set: IRQ_ENABLE reads 0x4000, expected 0x8000
   * - no read-back
     - bit 15 reads 0
     - keyed set: IRQ_ENABLE reads 0, expected 0x8000
   * - STATUS bit
     - STATUS[15] shows irq_test
     - irq_test set: STATUS reads 0x8002, 0x0002 before
   * - needs an enable
     - irq_test raises irq only with an enable set
     - irq is 0, expected 1
   * - masked by a sticky bit
     - irq_test raises irq only while no sticky bit is set
     - irq is 0, expected 1
   * - cleared by a write-one-to-clear
     - a write of ones to STATUS clears irq_test
     - enables cleared with irq_test at 1: IRQ_ENABLE reads 0, expected 0x8000
   * - key on any address
     - a keyed write to another address loads irq_test
     - the read of IRQ_ENABLE with the key on reg_wdata, after the keyed writes elsewhere, gives 0x8000
   * - key on a read
     - a read of IRQ_ENABLE with the key on reg_wdata loads irq_test
     - IRQ_ENABLE reads 0x8000, expected 0, after that read
   * - irq drops on a clear
     - irq_test leaves irq in the cycle of a write-one-to-clear
     - cell_done cleared 1 cycle before it is set: irq fell and rose
   * - events masked
     - no sticky bit is set while irq_test is 1
     - STATUS reads 0x002, expected 0x102

Run times
---------

The four runs of the design description on the patched copy, without the fault, on a machine shared with other
work:

.. list-table::
   :header-rows: 1

   * - Run
     - Verilator
     - four-state simulator, build and run
   * - test=workload,seed=1
     - 5.0 s
     - 2.0 s
   * - test=reset_reg,seed=4
     - 3.0 s
     - 1.5 s
   * - test=pivot_floor0,seed=8
     - 2.3 s
     - 1.0 s
   * - test=saturation,...,iter_min,seed=9
     - 22.2 s
     - 3.7 s
   * - total
     - 32.5 s
     - 8.2 s

Without these hunks the four runs took 34.3 s in Verilator, so the difference is within the spread of repeated runs.
The Verilator build (``--binary --timing -j 4``) is the cost. It took 40 minutes for the patched bench against 30.5
minutes without these hunks (single builds at different loads of the machine, and 47 minutes for the faulted copy at
a load of 16), almost all of it in the C++ compiler on the file that holds the inlined tests. A first version of
these tests, with one register access a line, took 51 minutes, so the register tests are written as lists of writes
and read-back values that one task runs.

Not tested
----------

- A keyed write and a write-one-to-clear in one cycle, and a read of IRQ_ENABLE in the cycle of its own keyed
  write, cannot be made, because requests are executed one at a time.
- Both resets together with irq_test at 1 were not run. Each reset alone is tested.
- The aimed trials run at the phase of reg_clk that the seed gives, one phase a run. The correct copy passed
  first_access at seeds 1 to 8, 10 to 14 and 23 (all seven phases) in the four-state simulator, and at seed 9 in
  both simulators.
- Four-lane builds, gate-level runs, the scan shift simulation and the sign-off command's own checks (the mutant
  check among them) were not run with these tests.
