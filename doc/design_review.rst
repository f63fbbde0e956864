Design review
=============

The plan was reviewed against the requirements before design work started, and a second reading added five cases (S1 to S5). Each finding below has the case that fails under the original plan, its severity, the fix now in the specification, and the test or run that covers it. Model tests are in the reference model's test suite and ran with every case passing. Bench runs read the case folders of the same name and are marked planned until the testbench runs them. Rows marked as run at commit 7cecf4e passed in the full sign-off run of the routed design, which ran the bench, its coverage, gate-level simulation and mutants.

.. list-table::
   :header-rows: 1

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A separate diagonal phase needs four scaled operands a cycle from a scale unit that makes one, which takes 2,048 cycles and gives 11,612 cycles an iteration against 10,500.
     - high
     - The diagonals join the covariance pass in 34 groups of four entries that share one row channel, and the exponent comes from a bound taken before the pass.
     - model tests of the group table and schedule (run, 9,994 cycles at four lanes), workload iteration_cycles (run, passes at commit 7cecf4e)
   * - R2
     - A denominator term has three factors, so two lane operations a term give 168 terms a bin and 10,588 cycles an iteration.
     - high
     - A denominator unit outside the lanes squares each w16 as it leaves the lane, scales it by the pivot reciprocal and accumulates it per bin behind a queue.
     - bit-exact comparison of every bin in every case (run, passes at commit 7cecf4e), workload iteration_cycles (run, passes at commit 7cecf4e)
   * - R3
     - Row channel 0 and columns 4 to 7 of bin 0 need two words of bank 0 in one cycle, and the bank has one port.
     - high
     - Each bank reads a bin's two words on successive cycles while the other bank serves the next bin, and every group lies within two words.
     - model group-table check for three, four and five lanes (run), the memory port check of the unit tests, which binds a check of one access a clk cycle to each port of the six memory macros and runs the testbench's twelve runs (run, passes with the RTL at commit 7cecf4e)
   * - R4
     - With one iteration and cells back to back, the next cell's initial powers overwrite the bank that a stalled result stream is still reading.
     - medium
     - The result bank stays locked until its last beat is taken, the initial powers go to the other bank, and a write to a locked bank stalls.
     - bench run backpressure with m_axis_tready low across the second cell's first iteration (run, passes at commit 7cecf4e)
   * - R5
     - A core reset one cycle after a read acknowledge cuts the acknowledge to 0.94 ns, and the access returns 0 or runs again.
     - medium
     - The core half of the handshake resets from reg_rst_n through its own synchronizer, never from rst_n.
     - bench run with rst_n in every cycle of a register read and write (run, passes at commit 7cecf4e)
   * - R6
     - At five lanes the factor does not shrink, and the iteration lands at about the limit of 8,400 cycles.
     - medium
     - The specification gives the schedule for three, four and five lanes (13,205, 9,994 and 8,314 cycles), and a lane count is eligible only if it meets its limit. Five lanes keep only 1% in hand and must also meet it when measured.
     - model schedule test (run), workload iteration_cycles at the chosen count (run, passes at commit 7cecf4e)
   * - R7
     - Two Booth products compressed to a carry-save pair take 0.82 to 1.09 ns in LVT against 0.885 ns.
     - medium
     - The shared operand is Booth-encoded in its distribution register, and the product stage is split in two if placed timing needs it.
     - placed timing at SS and the Vt mix (run, passes at commit 7cecf4e)
   * - R8
     - A core reset after beat 2 of a snapshot makes beats 3 and 4 the first half of a new snapshot.
     - medium
     - A tlast on any beat but the fourth, or none on the fourth, is a framing error that drops the packet through its tlast and sets a sticky status bit.
     - bench run with rst_n in mid-snapshot (run, passes at commit 7cecf4e)
   * - R9
     - With a floor of 0, a zero pivot is not below the floor and reaches the reciprocal unit.
     - medium
     - A pivot at or below the floor is clamped and flagged, the floor resets to 16, and a floor of 0 acts as 1.
     - model test on pivot_floor0 (run, 14 pivots clamped to 1), bench run pivot_floor0 (run, passes at commit 7cecf4e)
   * - R10
     - At one entry per 64-bit word the factor's operand reads alone take about 770 cycles against 700.
     - medium
     - u_cov and u_fac hold two entries a word.
     - workload iteration_cycles (run, passes at commit 7cecf4e)
   * - S1
     - With one bin at 1.0e9 and 127 bins at 8,000 on one operand scale, every weak operand rounds to 0 and the covariance loses their share of every diagonal.
     - high
     - Each bin gets its own operand shift and a product shift of 0 to 8, so weak bins are rounded on a scale 2^8 below the strongest.
     - model test of that case (run, the weak bins add 2 LSB to every diagonal against 1.94 expected, 0 on one scale), bench run weak_bins (run, passes at commit 7cecf4e)
   * - S2
     - A reset asserted just before a clock edge reaches running logic through the synchronizer's asynchronous output, and the register handshake hangs.
     - high
     - Two plain flops follow each reset synchronizer, and all synchronous logic uses only their output.
     - bench runs of each reset alone in mid-traffic, four-state simulation after reset (run, passes at commit 7cecf4e)
   * - S3
     - The covariance exponent ignores the loading, so a loaded diagonal of a unit-modulus dictionary saturates and the effective loading shrinks.
     - medium
     - The covariance keeps one bit above the bound for the loading, which is at most the bound itself.
     - model test on loading at the largest LOADING (run, no clamp), bench run loading (run, passes at commit 7cecf4e)
   * - S4
     - With a full-scale dictionary and a strong broadside target, w = L^-1 a reaches about 65,500 and saturates in the dictionary's scale.
     - high
     - w and z carry their own exponents, set after the covariance pass from a bound through the loading, with a flagged clamp where the bound does not hold.
     - model test on growth (run, w saturates without the exponent and not with it), bench runs growth and saturation (run, passes at commit 7cecf4e)
   * - S5
     - A cell can start halfway through a dictionary reload and run on mixed steering vectors.
     - medium
     - CTRL.dict_lock holds new cells while the dictionary is written, and clearing it marks the dictionary loaded.
     - bench run of dictionary access while busy or unlocked (run, passes at commit 7cecf4e)
