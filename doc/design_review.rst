Design review
=============

The plan was reviewed against the requirements before design work started, a second reading added five cases (S1 to S5), and the change from four lanes to three was reviewed in the same way (S6 to S11). Rows that record a worked case which holds have no severity. Each finding below has the case that fails under the original plan, its severity, the fix now in the specification (for S7 to S9, the fix that the specification and RTL took with the lane count change), and the test or run that covers it. Model tests are in the reference model's test suite and ran with every case passing. Bench runs read the case folders of the same name and are marked planned until the testbench runs them. Rows marked as run at commit 7cecf4e passed in the full sign-off run of the routed design, which ran the bench, its coverage, gate-level simulation and mutants.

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
   * - S6
     - Three-lane schedule worked by phase. The initial power takes 43 rounds of 16 terms and 8 cycles of drain (696, outside the iteration). The covariance takes 46 groups of 128 bins (5,888). The factor takes 15 chains of 6 + 30 + 3 + 4 = 43 cycles and 55 for the last pivot and the quotients (700), and its busiest column (j = 7, 72 terms) needs 24 cycles of three lanes. The solve takes 21 pairs of rounds of 304 cycles and a last round of 152 alone, with 4 idle cycles in the first pair and 3 in the last round (rows 3 and 4 of a single bin wait for their predecessors once the two pending numerators have filled rows 1 and 2), so 6,543. With 10 for the exponent and 8 + 46 + 10 for the phase changes an iteration takes 13,205 cycles against 14,000, which matches the model and keeps 795 cycles (5.7%) in hand.
     - none
     - None needed. The broadcast of one factor entry to every lane and the bank alternation of the covariance do not depend on the lane count.
     - model schedule test (run, 13,205 at three lanes), workload iteration_cycles at three lanes (run, 13,187 cycles in the full sign-off run at three lanes)
   * - S7
     - At three lanes round 42 of the initial power and of the solve gives lane 2 bin 3 x 42 + 2 = 128. Its dictionary address 4 (128 / 2) + g = 256 + g wraps to word g of bin 0 in 8 bits and its bin address wraps to 0 in 7 bits, so the lane recomputes bin 0 and the bin-power unit writes it and counts it a second time. With bin 0 eight exponent steps above the other 127 bins, SUML becomes 639 instead of 383, bexp and e_R rise by one, and every covariance entry of the next iteration is rounded one bit coarser than in the model.
     - high
     - The specification states that a lane whose bin would be 128 or more reads no dictionary word and gives no capture, denominator, reciprocal operand, bin write or count. Its cycles are still spent, so the schedule is unchanged.
     - bit-exact comparison of every bin at three lanes (run, passes in the full sign-off run at three lanes), and the sign-off fault last_round_bin, which gives lane 2 bin 128 again and fails 10 of the 12 bench runs (run). The bench case with bin 0 dominant and the assertion of 128 bin writes a pass were not written.
   * - S8
     - At four lanes bin 4m + l lies in bank l mod 2 in every round, so each lane reads one bank and both banks take the same address ({round, half, word}). At three lanes bin 3m + l lies in bank (m + l) mod 2. In round 0 u_dict0 serves bins 0 and 2 (addresses g and 4 + g) and u_dict1 bin 1, and in round 1 lane 0 needs bin 3 from u_dict1. Wiring that follows lane parity gives lane 0 bin 4 in round 1 instead of bin 3.
     - medium
     - Each lane takes its dictionary word through a bank select that alternates every round, and each bank gets its own address and read sequence. The bank with two bins reads 8 words in the 16 cycles of a round, as at four lanes, so no cycle is lost.
     - macro port check of one access a cycle per macro (run, tests/unit/port_check.sh), bit-exact comparison of every bin at three lanes (run), and the sign-off fault lane_bank_parity, which wires lanes to banks by lane parity again and must fail the bench
   * - S9
     - The factor keeps G16_i0 to G16_i(i-1) of row i in the store of the lane that owns the row, 120 entries in all. At four lanes rows l, 7 - l, 8 + l and 15 - l give each lane exactly 30 entries, within the 32 that the solve's two substitution vectors need. At three lanes 120 entries leave at least one lane with 40, so a 32-entry store with a 5-bit index overwrites entries of its own rows under any fixed row split. A lane also owns 6 or more rows, which a 2-bit round index within a column cannot count.
     - medium
     - Each store grows to 40 entries with a 6-bit index and a row split of 40 entries a lane, for example rows {0, 11, 14, 15}, {5, 10, 12, 13} and {1, 2, 3, 4, 6, 7, 8, 9}, with a 3-bit round index. That split needs at most 36 lane terms in a column (lane 0 in column 11) against the 43-cycle chain, and the model's schedule is to check the split chosen.
     - bit-exact comparison of every bin at three lanes (run). The row split is generated from the model by rtl/lane_tables.py, and the measured iteration (13,187 cycles) stays within the model's schedule; no separate model check of the split was written.
   * - S10
     - Three-lane group table as the model builds it. Its 46 groups (44 of three entries, and two of two with row 0 and columns 12 and 3, row 5 and columns 5 and 7) cover each of the 136 entries with i >= c exactly once, and no group spans more than two dictionary words. Every bin therefore needs at most two reads of its own bank, and because 128 is even the banks keep alternating across group boundaries. The table holds.
     - none
     - None needed. The specification's four-lane table is replaced by this one, and lane 2 of the two short groups writes nothing.
     - model group-table check (run, independently recounted), macro port check of one access a cycle per macro (run)
   * - S11
     - Three-lane floorplan worked at 90% of the four-lane cell area (10,440 um2) and the 4,093 um2 of macros. The outline rule gives 27,420 um2 at 53%, a 196.560 x 140.400 um core (52.7% full) and a 200.880 x 144.720 um die of 29,071 um2, within 31,745. The lanes keep 46.0 and 45.6 um between each dictionary bank and the register files (50.7 and 50.4 um at four lanes) and 56.4 um of rows below the banks (62.9 um), and 8.5 um remain between u_dict1 and the bin banks. The 147 west pins lie 0.93 um apart, the 83 east pins 1.06 um apart above the bin banks, and the 48 register-port inputs 0.44 um apart on the south edge, which is 0.89 um on each layer against track pitches of 0.048 um (M5) and 0.064 um (M7). The floorplan holds.
     - none
     - None needed.
     - floorplan check and the flow to GDS at the frozen three-lane outline (run). The frozen outline is a 199.584 x 142.560 um core and a 203.904 x 146.880 um die of 29,949 um2, from the synthesized 10,579.7 um2 of cells rather than the 90% estimate.
