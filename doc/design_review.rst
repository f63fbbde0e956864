Design review
=============

The plan was reviewed against the requirements before design work started, a second reading added five cases (S1 to S5), and the change from four lanes to three was reviewed in the same way (S6 to S11). Rows that record a worked case which holds have no severity. Each finding below has the case that fails under the original plan, its severity, the fix now in the specification (for S7 to S9, the fix that the specification and RTL took with the lane count change), and the test or run that covers it. Model tests are in the reference model's test suite and ran with every case passing. Bench runs read the case folders of the same name and are marked planned until the testbench runs them. Rows marked as run at commit 7cecf4e passed in the full sign-off run of the routed design, which ran the bench, its coverage, gate-level simulation and mutants.

The changes planned for release 1.1 (clock gates by load condition, gated macro clocks, registers stored as their complement and two register removals) were reviewed ahead of their RTL (S12 to S21). For these rows the Fix column gives what the change must take. Their figures come from the sign-off run of release 1.0 and from runs on the 1.0 RTL, and a check marked as run at 1.0 passed on release 1.0 and must pass again on 1.1.

The release 1.2 ECO (the batch interrupt on the 1.1 layout) was reviewed after the first version of its scripts, on its plan and on the first ECO layout at commit 4a1e5e9 (E1 to E12). Figures in these rows come from that layout unless a row names commit 8230738, the layout of release 1.2, on which the fixes were run.

The SRAM clock change of release 1.3 (each macro clock pin with its own ICGx4 beside the macro, hung higher in the tree than in 1.2 and with no buffer after it) was reviewed on its plan and on two flow runs of the 1.3 sources (C1 to C8). Figures come from the second run, whose clock tree script also searches the tree between two levels, on the flow's own parasitics, unless a row names the first run. Release 1.2 figures come from the release 1.2 layout read in the same way, and slew at typical was read with the kit's typical libraries. No sign-off run of 1.3 exists yet, and the macro figures rest on the typical-only views, so they are estimates.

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
     - model tests of the group table and schedule (run, 10,010 cycles at four lanes), workload iteration_cycles (run, passes at commit 7cecf4e)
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
     - The specification gives the schedule for three, four and five lanes (13,221, 10,010 and 8,330 cycles), and a lane count is eligible only if it meets its limit. Five lanes keep only 0.8% in hand and must also meet it when measured.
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
     - Three-lane schedule worked by phase. The initial power takes 43 rounds of 16 terms and 8 cycles of drain (696, outside the iteration). The covariance takes 46 groups of 128 bins (5,888). The factor takes 15 chains of 6 + 30 + 3 + 4 = 43 cycles and 71 for the last pivot and the two passes of the quotients (716), and its busiest column (j = 7, 72 terms) needs 24 cycles of three lanes. The solve takes 21 pairs of rounds of 304 cycles and a last round of 152 alone, with 4 idle cycles in the first pair and 3 in the last round (rows 3 and 4 of a single bin wait for their predecessors once the two pending numerators have filled rows 1 and 2), so 6,543. With 10 for the exponent and 8 + 46 + 10 for the phase changes an iteration takes 13,221 cycles against 14,000, which matches the model and keeps 779 cycles (5.6%) in hand.
     - none
     - None needed. The broadcast of one factor entry to every lane and the bank alternation of the covariance do not depend on the lane count.
     - model schedule test (run, 13,221 at three lanes), workload iteration_cycles at three lanes (run, 13,187 cycles in the full sign-off run at three lanes)
   * - S7
     - At three lanes round 42 of the initial power and of the solve gives lane 2 bin 3 x 42 + 2 = 128. Its dictionary address 4 (128 / 2) + g = 256 + g wraps to word g of bin 0 in 8 bits and its bin address wraps to 0 in 7 bits, so the lane recomputes bin 0 and the bin-power unit writes it and counts it a second time. With bin 0 eight exponent steps above the other 127 bins, SUML becomes 639 instead of 383, bexp and e_R rise by one, and every covariance entry of the next iteration is rounded one bit coarser than in the model.
     - high
     - The specification states that a lane whose bin would be 128 or more reads no dictionary word and gives no capture, denominator, reciprocal operand, bin write or count. Its cycles are still spent, so the schedule is unchanged.
     - bit-exact comparison of every bin at three lanes (run, passes in the full sign-off run at three lanes), and the sign-off fault last_round_bin, which gives lane 2 bin 128 again and fails 10 of the 12 bench runs (run), although only through the bin-power unit's assertion, since the solve's dictionary read and the denominator unit still refuse bin 128 and every result stays bit-exact. The case bin0_dominant and the bin write check (tests/unit/bin_write_check.sh, run in CI) require every power and solve pass to write bins 0 to 127 exactly once into one bank, in all cases at three and four lanes (run, passes). The sign-off fault solve_bin128 removes all three guards against bin 128, and fails both the bin write check and the bench, whose results then differ in 10 of the 11 cases with a solve (run).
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
   * - S12
     - A clock gate checks its enable against its own clock pin, which sits at the root of its group's subtree and so ahead of the group's flops. In the release 1.0 layout at SS the gates' clock pins arrive 40 to 120 ps before the flops of their groups (lane 1's gate at about 108 ps against 228 ps for the flops behind it, a store entry's gate at about 162 ps against a mean of 212 ps for the free flops), and the gates' setup is 55 to 93 ps against 13 ps for a flop. An enable that replaces a hold multiplexer therefore has about 40 to 160 ps less, the multiplexer's own 45 ps counted back. The accumulator's enable comes from one flop, and the reset term reaches lane 1's gate with 314 ps of slack. The chip enable of u_dict0 is long. It comes from u_power.step_q[0] through 19 cells and has 96.0 ps of slack today at the macro pin, which the macro's own buffer clocks at 199.5 ps (u_dict1 106.1 ps). A gate on the net that drives that buffer is clocked at about 157 ps and leaves about 45 ps, and a gate higher in the tree or a buffer between gate and macro leaves less. Before the tree is built every clock pin is ideal, so synthesis and placement see none of the lead.
     - medium
     - Each macro gate takes its enable from a register, for example a registered superset of ce formed from the pass's read phase and the register port's access, or is clocked after the branch buffer beside its macro. Every other new group keeps at least 160 ps of setup slack at SS on its load condition in the 1.0 netlist, or its enable is split or registered. Until the tree is built the flow carries the lead as a margin on the gates' enables, so that repair before the tree sees it.
     - sign-off slack check, setup/func/SS, whose items include every gate's enable as a clock-gating end point (run at 1.0, worst +167.8 ps over the 209 gates). The flow's final stage now reports every gate's enable slack and clock lead (reports/clock_gates.txt, flow/gate_report.tcl). On the 1.1 layout the 264 gates have a worst enable setup slack of +75.3 ps (u_dict0's macro gate, over all scenes), a worst enable hold slack of +50.5 ps and a largest lead of 171 ps, at a lane gate (run).
   * - S13
     - The skid buffer's two 65-bit registers (out_data and skid_data_q, 130 of the bits to be gated) load on m_axis_tready | ~m_axis_tvalid and on accept & ~load_output, so both load conditions start at the m_axis_tready port, which has 420 ps of input delay. Today the flops themselves capture that port path and count among the 298 port registers that the sign-off clocks check holds within 46.9 ps of the mean clock arrival (worst 11.6 ps at SS). Behind a gate the path ends at the gate's enable, whose clock pin leads the flops by 40 to 120 ps, and the input budget of m_axis_tready (+164.1 ps in the timing models) loses that lead and the gate's larger setup.
     - medium
     - A register whose load condition reads an input port stays on its hold multiplexer. At 1.1 these are the skid buffer's two data registers.
     - sign-off clocks check, port_skew/func at SS, TT and FF (run at 1.0, 0 of 298 registers over), sign-off slack check for input setup (run at 1.0), port budgets of the timing models (views/port_budgets.txt, run at 1.0)
   * - S14
     - The chain reorder groups a chain's flops by the net on their clock pins. A group moved behind a new gate leaves the free leaf that it shared with its neighbours and becomes a leaf of its own wherever it is placed, and the link into it crosses from a free branch to a gated one, which the tree builder balances only coarsely. Each new gate therefore adds a lock-up latch for every chain that passes through it, on top of the 749 of 1.0, or hold buffers where a latch is left out. No shift or capture breaks. In shift every gate is open through its test enable, the macro gates and a lane gate in series with a register gate included, and each latch takes its clock from the net of the flop before it. In capture a flop behind two gates loads only when both enables are 1, as in function. No chain passes through a macro, and the macros see the shifted logic on their pins in shift as they do today. The flow's timer passes no clock through a gate whose test enable is held at 1, so the flow times the scan links of gated flops only in the functional scenes, where their scan input checks apply as well.
     - low
     - The runs record of the 1.1 layout counts the latches and the hold buffers on scan inputs against 1.0. A latch is left out only where the reorder reads, after the tree, that the skew between the two leaves keeps shift hold.
     - scan shift check on the routed netlist (make scan-shift, run at 1.0), floorplan and scan check, which follows a latch's clock through gates to the clk port (run at 1.0), sign-off hold at FF in the shift mode (run at 1.0, +12.8 ps). On the 1.1 layout the reorder crosses a leaf 1,059 times. A latch is kept on 840 of those links, where a direct link would keep less than twice the hold margin, and 53 hold buffers end at scan inputs (runs/flow_additions.rst, flow/additions.py on the final netlist, run).
   * - S15
     - A synchronous reset acts only on an edge that the gate lets through. The 1.0 netlist has seven groups of 8 bits or more with a synchronous reset and a load condition: reg_rdata and cross_rdata (32 bits each), pivot_floor_q, loading_q and dict_peak (16 each), and the step counters of the covariance and power passes (13 and 10). The reset values of PIVOT_FLOOR, LOADING and DICT_PEAK are set by the interface and read back by the bench after core resets. reg_rdata drives a port, which release 1.1 keeps cycle for cycle although the interface leaves its value open while reg_ack is low, and with cross_rdata it forms a qualified crossing whose enable must still follow from the acknowledge synchronizer. A reset dropped because the value is never read before the first load is tested only from power-up. After a core reset in mid-cell such a register keeps its old value, and only that case shows whether a load precedes every read. With the reset in the enable (load | ~rst_sync_n) the gate is open from the first edge of reset, so the group takes its reset on the same edge as every other register. In four-state RTL simulation an unknown enable makes the gated clock rise to X, which counts as a rising edge, so the register loads where a hold multiplexer kept its value. The enables with the reset in them are known while reset is asserted, and no check runs the netlist in four states from X.
     - medium
     - Every register with a reset value in the interface, reg_rdata and the pass counters keep their reset through the enable. A reset is dropped only where the specification names the load that precedes every read, also after a core reset in mid-cell.
     - bench runs reset_core, reset_reg and first_access (run at 1.0), the reset-x check on the RTL (run at 1.0), sign-off gatesim from three random starts and all ones on the synthesized and final netlists (run at 1.0), sign-off crossings check of the register port's qualified crossings (run at 1.0). The reset-x check also runs on the synthesized netlist in four states from X (make reset-x-netlist, in CI). It requires 658 reset flops in 180 registers, 200 of them behind 11 gates, to reach their reset values, and those 11 gates to be open at the end of reset. It passes on the 1.1 netlist and fails on a netlist whose pivot-floor and covariance step gates lose their reset term (run).
   * - S16
     - The accumulator keeps its function when the gate's enable is exactly its term valid (valid_s1b_q). The clear stays inside the loop as the mask of term_first, which an enabled edge applies as the multiplexer did. An enable of valid or first, as planned, is not equal. The lane array registers first once for all lanes and valid for each lane, so a lane without a term in a cycle where another lane starts a sum loads a stale term into its total. With that enable in the 1.0 RTL the twelve bench runs still pass, since every sum in the engine starts with a first term, but the lane testbench fails with 1,753 errors, and the accumulators of idle lanes switch for nothing. The loop loses the AO32 that ends it (47.9 ps at SS on acc_re_q[40] of lane 1) and stays one cycle with no exception (worst feedback slack +138.6 ps at 1.0). The new gate follows the lane gate, which makes it the first pair of gates in series in the design, and delays the accumulator's clock by about one gate (34 ps for lane 1's gate at SS) unless the tree balances it. The rounding path from the accumulator to out_re_q and out_im_q (+93.5 ps at SS) loses that delay.
     - medium
     - The enable is valid_s1b_q alone. The output registers take a gate of the same depth (total_ready_q), or the tree balances the accumulator's gate against the lane's other flops.
     - lane testbench tests/unit/lane_tb.sv, which drives term_first at random in the gaps of a sum (run on the 1.0 RTL, passes with seeds 1 and 2 and fails with the enable of valid or first), the accumulator-paths check (run at 1.0), the bench and sign-off gatesim (run at 1.0). The lane testbench runs in CI with the gate's cell model and scan_en held at 0 (tests/unit/lane_check.sh, seeds 1 and 2, run, passes on the 1.1 RTL).
   * - S17
     - The macro models act only when ce (ren, wen) is set, so a gated edge changes nothing in simulation. The flow's clock tree script takes the macro clock pins from the net of the clk port and hangs each, through a buffer of its own, on the branch of its wrapper's rdata and read_q flops. Behind a gate no macro pin is on that net, so the step does nothing, and the tree builder gets six gated nets of one or two sinks each, which it may leave without a tree (sign-off requires one, and at most 60 ps of clock slew at TT). The rdata flops also move behind their own gate, so a leaf found from rdata is the read gate's net, and a macro hung on the branch above it would be clocked only on read_q and lose its writes and read requests. The gate adds its delay to the macro clock, while at FF 237 of the 582 SRAM input pins have under 30 ps of hold slack today (worst +13.5 ps at u_bin1 wd_in[34]). Sign-off's macro power of 31.05 mW is 22.95 mW of clock pin energy from the typical-only views (1.345 pJ an edge, accessed or not), 0.13 mW of pin switching, 0.77 mW of leakage and 7.2 mW from the per-macro estimates of the limits, which no gating changes. At the workload's access rates (34.9% for each dictionary bank, 20.0% and 10.4% for the bin banks, reads of 1.1% and writes of 0.7% for u_cov, reads of 27.5% and writes of 0.3% for u_fac) the gated clock pins draw about 4.6 mW with one gate for both pins of a register file, or 3.7 mW with the read and write clocks gated apart. That saving of 18.4 to 19.2 mW alone meets the power target, and it rests entirely on the abstract views.
     - medium
     - The tree script finds each macro gate, hangs its clock pin on the branch of the wrapper's read_q flop with a buffer between gate and macro, and stops unless each macro clock pin is driven from its own gate. Each register file takes a gate per clock pin. The power figure and its margin to the target are reported as estimates.
     - memory port check (tests/unit/port_check.sh, run at 1.0), sign-off clocks check (tree, slew) and hold at FF (run at 1.0), the rtl and equiv checks, whose items include every macro input, clock pins among them (run at 1.0), gatesim on the final netlist (run at 1.0), sign-off power check, whose activity comes from the final netlist (run at 1.0, 57.0 mW). The 1.1 tree is recorded in runs/clock_gating.rst: the macros are clocked 275 to 302 ps after the root at SS, 30 to 60 ps after their read registers, and 1,866 hold buffers end at SRAM inputs against 1,184 at 1.0 (run). The flow stops unless every SRAM has its own gate.
   * - S18
     - Sign-off's rtl check compares the final netlist with the 1.1 RTL register by register. The gates are kit cells on both sides, and a register named _n holds the complement in the RTL and in the netlist alike, because the synthesis script sets a rule that keeps every register in its written polarity. The check therefore stands. Synthesis can store a complement once that rule is lifted, but the rtl check does not list complemented registers among those it pairs, which is why the rule is set. The equivalence checker can read a clock gate as a load enable and pair a register with its complement, which a comparison of each 1.1 module with its 1.0 version needs. Both options weaken the claim and are named in its verdict, and the second also requires clocks and clears that pass only buffers and gates. Neither removal can be proved at a module's ports. The factor pass takes the lane outputs as inputs, so there lane 2's output may change in the cycle after a factor output and the checker finds a difference at once. The second covariance word needs the whole engine core, about 63,000 of the 68,234 cells, with registers left unpaired, which a sequential proof is unlikely to finish.
     - medium
     - Each module without a removal is proved against its 1.0 version, with the options used recorded in tools/. Each removal is shown by an assertion bound to the engine in all twelve bench runs at three and four lanes, built as the memory port check is, and the documents say that the two are tested rather than proved.
     - sign-off rtl and equiv checks (run at 1.0), the project's equivalence check (make equiv, run at 1.0). The module equivalence jobs of 1.1 against 1.0 run with make module-equiv, and their keys and results are in runs/module_equivalence.rst: 21 of 25 jobs proved, 4 without an answer within their budgets (the large dictionary wrapper, the bin-power and denominator units at three lanes, whose 1.0 code reads past an array's end, and the lane array), none failed (run). Every paired job allows complemented registers. The removals are tested, not proved: the factor write check (tests/unit/factor_write_check.sv) compares every u_cov write of the factor pass with a model of the 1.0 write port at three and four lanes, and RTL assertions require the sources of both second words to hold in the cycle of their write (run, all twelve bench runs pass).
   * - S19
     - The second covariance word is built from entries[second_high] and entries[second_low]. The two sources and the conjugation of each entry are decoded from out_tag, which is a free-running tag pipeline, and the covariance groups follow one another without a gap (46 groups of 128 terms in 5,888 cycles). In the cycle of the second write out_tag therefore holds the next group. A check bound into the 1.0 bench found that the entries of that cycle differ from second_data_q in all 770 second-word writes of the twelve runs, with the group moved on every time. The removal as planned, built into the 1.0 RTL, fails the workload run with 776 errors, iter_min with 130 and pivot_floor0 with 2. The pending factor word held in all 2,200 pending writes of the same runs, in which lane 2's output register had not changed.
     - high
     - The second write keeps the group's decode in a register, either the two 3-bit sources with the two conjugation flags or the 6-bit group, and forms the word from the lane outputs, or second_data_q stays. The saving is then 64 bits less that register and the logic of the second selection.
     - bit-exact comparison of every bin in the bench (run on the planned removal, fails in the three runs tried). The second word is now formed from the held lane outputs and leftover with only its selects and conjugations registered, and RTL assertions require those sources to hold in the cycle of the write (run, all twelve bench runs pass). The pending factor word is checked by tests/unit/factor_write_check.sv (run).
   * - S20
     - A gate whose group is read by nothing in the cycles that it skips changes no port when its enable is stuck at 1. The macro gates are the clearest case, since the models act only on ce, and the read registers are another, since the macro output holds between reads. Sign-off sets such a mutant aside only once its proof finishes, which on a design of this size it may not, and the mutant then stays a survivor. The draw over all modules passed at 1.0 with 26 of 30 against a bar of 85%, so one more survivor fails it, and one of the four survivors is already a clock gate mutant. Nothing in the bench fails when a gate is stuck open either, so the saving that the change is made for has no functional test.
     - medium
     - A check bound to every macro gate and read-register gate requires that each gated clock rises only in a cycle with an access (for the read registers, with read_q), built with the bench as the memory port check is. Each survivor of this kind is listed with its reason in the unit testbenches' README.
     - sign-off mutants check (run at 1.0, 26 of 30 over all modules and 19 of 20 in control logic), sign-off power check (run at 1.0). The gated clock check (tests/unit/gated_clock_check.sv in tests/unit/port_check.sh, in CI) requires each macro and read-register clock to rise only after a cycle with an access, and fails on a patch that holds four gates open, while the bench still passes (run). On the 1.1 RTL the mutant draw over all modules first caught 25 of 30 against a bar of 26. The new survivor lay in the reciprocal unit's divisor copies, not in a gate. With a new case in the sign-off bench's run reset_reg, whose cells the reciprocal unit's last quotient steps decide, the release run of 1.1 caught 26 of 30 over all modules and 17 of 20 in control logic (run); one of the four survivors is a clock gate mutant.
   * - S21
     - A register that holds the complement is named _n, and its QN drives the next stage without an inverter. Along a pipeline the stages then alternate between _q and _n, the reset value of every _n register is written inverted, and a reader inverts in mind at each stage. Register names are also read outside the RTL. The functional constraints name the register port's we_q, addr_q, wdata_q, cross_*, command_*_q, reg_err, reg_rdata and synchronizer meta_q registers, the sign-off configuration names the same crossings, the clock tree script finds rdata and read_q, the accumulator check reads acc_re_q and acc_im_q, and the unit testbenches read internal names. A renamed register leaves a constraint or crossing that matches nothing, which sign-off fails, or a script that finds nothing.
     - low
     - The complement is stored only in pipeline stages whose loads are all flops or macro write data, never in a register that a constraint, script, check or testbench names. The specification's register tables give each _n register with its true meaning and reset value.
     - sign-off sdc and crossings checks, which fail on a name that matches nothing (run at 1.0), sign-off rtl check (run at 1.0), the scan shift check (run at 1.0)
   * - E1
     - The batch interrupt patch holds only the change to the register back end, although its README says it also holds the test changes. The 1.1 testbench therefore runs unchanged on the patched sources, and its run first_access fails with four errors. IRQ_ENABLE reads 0x1F00 after a write of 0xFFFFFFFF where the bench expects 0xF00 (twice), and a read and a write of 0x0009 are answered without reg_err. No bench run sets BATCH, and no planted fault touches the batch logic, so the sign-off bench and mutant checks of the ECO configuration cannot see a fault in the new feature.
     - high
     - The patch carries the bench changes as well: first_access expects IRQ_ENABLE[12] and refuses 0x000A in place of 0x0009, and the batch tests of the Interface document's cases run in the existing runs. A fault that restarts the count at reg_rst_n is planted under [[fault]] of the ECO configuration.
     - sign-off bench of the ECO configuration on the patched copy (run, 8 of 8 items pass), the same bench with eco/batch_interrupt/faults/count_reg_reset.patch (run, fails reset_reg and first_access), the mutant check of the patched design (run, 26 of 30 and 17 of 20, no drawn mutant in the batch logic) and 22 hand-made faults of the batch logic in the four-state simulator, of which 21 fail the bench and the one left, a count not restarted at rst_n, shows at no port (eco/batch_interrupt/tests.rst)
   * - E2
     - The ECO's scan_chains.txt lists only 4 of the 18 new registers. Traced in the netlist, chain 3 holds 2,360 flops and chain 4 holds 2,357, but the file lists 2,350 and 2,353. The eco_route stage keys each insertion by the database name of the leaf's first flop, which keeps the backslashes before brackets, and looks it up by the name read from the 1.1 file, from which Tcl has removed them. Only the leaf whose first flop has no bracket in its name (clknet_leaf_147_clk, u_core.u_sequencer.evt_pivot_clamped) is written. The scan shift check takes its chain lengths from this file, so it is given +length3=2350 and +length4=2353 for chains that are 10 and 4 flops longer. The file also writes names without the escaping that the 1.1 file has.
     - high
     - The stage keys each insertion by the instance, so the list holds all 18 new flops (chain 3 at 2,359 flops, chain 4 at 2,358 in the layout of 8230738).
     - scan shift check on the ECO layout (make eco-checks, run at 8230738, all eight chains pass with the new lengths), netlist trace of all eight chains (run on the first ECO layout)
   * - E3
     - The plan says that no link into or out of a new register crosses leaves. On chain 3 the registers of clknet_leaf_79_clk follow u_reg_backend.command_wdata_q[20], which is clocked by the command gate's leaf clknet_leaf_1__017013_, with no lock-up latch between. The 1.1 reorder joins a group made only of first-stage flops (the command registers take their data from reg_clk) to the next leaf without a latch, and the ECO inserts before the leaf's first flop whatever precedes it. The link command_wdata_q[20] to batch_count_q[1]/SI keeps 21.37 ps of hold in shift mode at FF (capture clock 24.6 ps later than launch), only because a hold buffer of the 1.1 repair (hold10174) sits on it. That is 1.4 ps above twice the 10 ps hold margin that the lock-up rule uses. The 1.1 link on the same spot kept 18.90 ps.
     - low
     - None. The link keeps the same launch and capture leaves as in 1.1 and 21.4 ps of hold, above the lock-up rule's twice the 10 ps margin. The plan now says that a new register takes the place of its leaf's first flop, so the link into the leaf keeps its lock-up latch or, where 1.1 had none, its hold.
     - shift_fast hold report of every new register's SI (run on the first ECO layout), sign-off slack check of the ECO configuration (run at 8230738, hold in the shift mode at FF +6.6 ps, on a base path)
   * - E4
     - Nine of the new cells take the core reset straight from u_rst_sync.u_bypass/Y, an AO22x1 (SLVT) that drove 4 loads in 1.1. With 13 loads its net carries 21.4 fF against 6.9 fF, and its slew at SS rises from 70.9 to 200.6 ps. The worst setup through it at SS falls from +182.7 to +92.6 ps and now ends at the enable of u_core.u_lanes.g_lane[0].u_clock_gate, whose enable slack in the clock gate report falls from +191.3 to +92.6 ps. The loading, pivot_floor, cell_count and answer gates lose 77 to 86 ps each, and the unchanged cross_rdata[31] falls from +301.1 to +235.1 ps. The repair stage acts only below 5 ps, so nothing in the ECO notices a loss of 90 ps on paths that it was meant to leave alone. Clock gate enables are the tightest class of paths in the design.
     - medium
     - A base net that gains three or more new loads drives them through a BUFx2 of its own (five buffers: both reset bypasses, two command address bits and the scan enable branch). The core bypass keeps five loads at 89 ps of slew, and the worst clock gate enable is +75.3 ps on both layouts, the register back end's gates losing at most 19.2 ps.
     - bypass timing and the clock gate report on the 1.1 and ECO layouts (run at 8230738), runs/batch_interrupt_eco.rst
   * - E5
     - The reason of the [frozen] table says that the 18 new registers are sinks on six existing leaves, and its comment counts 65 synthesized cells and 11 of repair among the removed cells. The stage placed them on five leaves (clknet_leaf_78_clk, 79, 147 and 150 with four each, 164 with two), and removed.txt holds 64 synthesized cells and 12 of repair (10 rebuffer, 2 remap). The delta's summary also gives 65 removed cells, one of which (_102178_) does not exist in the 1.1 layout, where repair had replaced it. The only sign-off run of the ECO configuration (frozen check: 76 placement and 18 clock tree changes) predates the present except list, so the list has not been seen to pass.
     - low
     - The reason no longer counts leaves (six in the layout of 8230738, since the buffers moved the cells) and the comment gives 64 synthesized and 12 repair cells. The frozen check passed with the list.
     - sign-off frozen check of the ECO configuration (run at 8230738, 7 of 7 items, 76 placement and 18 clock tree changes allowed)
   * - E6
     - The path from a cell's event to irq at SS in the func mode, and the same-cycle rule of batch_done and cell_done. Cycle by cycle, evt_cell_done is set at the edge after the post. In that cycle the compare of the count plus 1 with BATCH is formed from it, and at the next edge sticky_q[0] and sticky_q[4] are both set, the count returns to 0, and irq follows one cycle later. The register-to-register steps on the ECO layout keep +473.2 ps (evt_cell_done to sticky_q[4]), +440.7 (evt_cell_done to the count), +366.0 (BATCH to sticky_q[4]), +256.1 (count to sticky_q[4]), +208.3 (count to count), +250.3 (BATCH to count), +266.3 (command registers to BATCH), +176.8 (command registers to the count), +391.4 (write-one-to-clear to sticky_q[4]), +518.1 (sticky_q[4] to irq), +555.4 (IRQ_ENABLE[12] to irq) and +316.3 (irq to its port, +314.3 in 1.1) of the 938 ps period. Their hold at FF is at least +30.7 ps.
     - none
     - The RTL keeps the rule, and every step meets timing with margin.
     - timing session on the ECO layout (run), the review's block testbench with a cycle-by-cycle model of the rule (run, 263 batch_done events, no mismatch)
   * - E7
     - The replaced read multiplexer. The registers that take new data are cross_rdata[7:0], cross_rdata[12], cross_err and irq (11). The 76 removed cells drove only one another and the data pins of these 11 registers in the 1.1 layout, and none drove a port. A read of 0x0009 returns BATCH with reg_err = 0, and a read of 0x000A returns 0 with reg_err = 1. The worst setup into the changed registers falls from +235.1 to +81.1 ps (cross_rdata[4] from command_addr_q[12], whose new AO221 drives 13.4 fF at 211 ps of slew), and their hold at FF into D is at least +49.2 ps (irq).
     - none
     - The change is as the specification gives it.
     - load check of every removed cell in the 1.1 database (run), the review's block testbench (run), sign-off's equivalence check of the ECO layout against the patched netlist (run, 16,832 registers proved)
   * - E8
     - Skew and hold of the new sinks. The five leaves grow from 30, 29, 27, 32 and 27 sinks to 34, 33, 31, 36 and 29 (leaves 78, 79, 147, 150 and 164). Their existing sinks arrive later by 1.8 to 2.1, 1.5 to 2.5, 3.8 to 5.2, 2.1 to 6.1 and 2.5 to 3.6 ps at SS, and by at most 3.0 ps at FF. The spread within a leaf stays under 3.5 ps, and the clock's overall latency (116.5 to 302.6 ps) is unchanged. Over the 145 existing sinks of these leaves, the worst hold at FF falls from +14.57 to +14.54 ps into D and from +14.42 to +14.33 ps into SI, and the worst setup from them falls from +59.6 to +48.3 ps (fetch_n[28]). Hold at FF into the new registers is at least +30.7 ps at D in the func mode and +18.5 ps at SI in the shift mode, and out of them at least +18.5 ps.
     - none
     - The new sinks keep every hold positive, and above the 5 ps margin of the repair stage.
     - clock arrivals of every clock sink and hold and setup of the sinks of the five leaves on the 1.1 and ECO layouts (run)
   * - E9
     - Chain starts and ends under the rules of the scan reorder. No new register is the first or the last element of a chain, so every chain still starts at its scan_in net and ends on the flop that the 1.1 reorder chose for it. Chains 0 to 2 and 5 to 7 keep their lengths (2,349, 2,349, 2,349, 2,349, 2,350 and 85 flops), and every chain keeps its 1.1 lock-up latches (840 in all).
     - none
     - The chains' structure holds apart from B2 and B3.
     - netlist trace of all eight chains (run)
   * - E10
     - The specification's special cases in the patched RTL. With BATCH at 255 the 255th cell sets batch_done and the 254th does not, since the count never passes 254 and the 8-bit sum cannot wrap. A BATCH write executed in the cycle of a cell's event judges that cell against the old BATCH and count and restarts the count without it (80 cases, 22 of them completing the old batch). A write-one-to-clear in the setting cycle leaves the bit set, a value below the count restarts the count, BATCH at 0 holds the count at 0 for 300 cells, reg_rst_n alone keeps BATCH and the count, and rst_n returns both to 0.
     - none
     - The RTL is as specified.
     - the review's block testbench (run, passes, and fails on a BATCH write that masks its own cycle's cell and on a batch reset from reg_rst_n)
   * - E11
     - The hold margin of the repair stage. In a session that reads the parasitics before the constraints, the 1.1 layout's worst hold in the shift mode at FF is +5.28 ps (scan_in[3] to row2_q[30]/SI), as the plan states, and the ECO layout's is +6.81 ps. Sign-off gives +7.7 ps for 1.1 and +7.08 ps for the ECO. The repair stage found every scene above its margins and added and resized nothing.
     - none
     - The 5 ps margin lies below the base's own worst hold.
     - timing session on both layouts (run), the eco_repair log (run)
   * - E12
     - Cells added against the synthesized netlists' difference. The patched netlist has 270 more cells than the 1.1 netlist, while the ECO adds 266 cells and removes 76, so the layout has 190 more. The cells check of the ECO configuration counts the patched netlist (61,135 against a ceiling of 100,000), and sign-off's equivalence check proves the layout's netlist equal to that netlist.
     - none
     - The counts differ because the ECO keeps the 1.1 structure outside the changed cones, which is the intent.
     - delta summary, removed.txt and the equivalence check (run)
   * - C1
     - Read path with the earlier macro clock. The macros are clocked 18 to 143 ps earlier at SS than in the release 1.2 layout, while their read registers move by at most 14 ps, so the read path gains setup and loses hold. The closest case is u_bin1 rd_out[33] into u_bin1.rdata[33] at FF, where the macro is clocked at 80.9 ps and the register at 148.6 ps, and hold keeps +119.3 ps (+180.8 ps at worst in 1.2). The typical view gives 218 ps from clock to output (196 ps with the early derate), so this hold fails only once a macro leads its read registers by about 185 ps. The worst read setup at SS is +592.1 ps (u_cov rdata_out[61]), against +561.6 ps in 1.2.
     - none
     - None needed.
     - timing session on the routed 1.3 run and on the 1.2 layout (run), sign-off slack check, hold/func/FF and setup/func/SS, whose end points include every read register (not yet run on 1.3)
   * - C2
     - Hold at FF into the macros. At the clock tree stage, before any repair, every SRAM input keeps at least +10.5 ps (u_dict0 wd_in[106] from u_core.u_access.last_word_q_n[10]), and the routed worst is +18.4 ps (u_fac wdata_in[55]). Hold buffers at SRAM inputs fall from 1,866 in 1.2 to 182 (u_dict1 123, u_dict0 57, one each at u_bin0 and u_fac), and hold buffers in all from 3,153 to 2,139. What remains is dictionary write data, which the staging and last-word registers drive with no logic between, so hold at FF needs the macro clocked about 10 ps ahead of them. u_dict1 stopped at level 1 on a trial hold of +15.4 ps at placement, took no buffer in tree repair and 122 at global route, where the estimate on the routes reads lower. In the first run u_dict0 stopped at level 1 with 287 buffers. Forced one level higher it took 222, and its enable kept +81.2 ps after routing against +90.6 ps, although its trial had read -33.9 ps at placement.
     - low
     - None. The buffers left are on the dictionary banks' write data, which the register port loads, and they cost area only. The setup floor of the trial is judged before repair, which gave u_dict0's enable about 90 ps back in the first run, so it stays a guard and is not read as the final slack.
     - hold buffers classed by their nearest ends on the final netlist, as flow/additions.py classes them (run, 182 at SRAM inputs), the level trial on the first run's placement (run), sign-off hold at FF (not yet run on 1.3)
   * - C3
     - The macro gate's enable at SS. The gate checks its enable against its own CLK pin, which leads the macro pin by the ICGx4's delay (60 to 69 ps at SS in the gate report), with a library setup of 45 to 100 ps against the macro's 50 ps. The same net therefore has less slack at the gate than at the macro. At the clock tree stage u_dict0's enable from u_core.u_power.step_q[0] read +29.3 ps at the gate and +95.0 ps at ce_in. After repair u_dict0's gate keeps +80.2 ps, the worst of the 268 gates (it was also the worst in 1.2, at +75.3 ps), u_dict1's +164.7 ps, the bin banks' at least +170.9 ps and the register files' at least +265.1 ps. Enable hold at FF on the eight gates is at least +112.7 ps, because their clocks now lead the registers that launch the enables.
     - none
     - None needed.
     - the flow's clock gate report (reports/clock_gates.txt, run), sign-off slack check, whose items include every gate's enable as a clock-gating end point (not yet run on 1.3)
   * - C4
     - Scan shift with the gates held open. In shift, scan_en holds every gate's SE at 1, so each macro is clocked on every 10 ns edge while its enables, address and data follow the shifting chains, and it is written at random, as before the gates. Nothing reads a macro in shift, since the read registers take SI. The router of the flow now carries the clock through a gate whose SE is held at 1 (S14 records the opposite for 1.1), so hold at FF at every macro input reads the same in shift as in func (worst +18.4 ps), and repair covers both modes. The scan links into and out of the 518 scan flops of the six wrappers keep at least +14.0 ps in shift at FF (+14.2 ps in 1.2), and the latches after them +17.4 ps. No chain passes through a macro, and the reorder keeps 903 lock-up latches (840 in 1.2).
     - none
     - None needed.
     - timing session in the shift mode at FF on the routed run (run), scan shift check on the routed netlist (make scan-shift, not yet run on 1.3), sign-off hold in the shift mode at FF (not yet run on 1.3)
   * - C5
     - Unbuffered taps far from their driver. Each gate is placed beside its macro and joined to its tap by a bare wire. In the 1.3 run three gates take the root net clknet_0_clk, whose BUFx24 stands near the middle of the die: u_bin1's gate 118.5 um from it, and the write gates of u_fac and u_cov 86.9 and 86.3 um. On the routed parasitics with the typical libraries their clock pins see 84.4 ps (u_fac.u_wclk_gate), 82.1 ps and 72.9 ps of slew, against sign-off's limit of 60 ps at typical. The next clock pin has 47.1 ps, and the same reading of the 1.2 layout, which passed, gives 60.6 ps at most. SRAM_TAP_REACH (60 um) bounds only the search between levels, not the climb.
     - high
     - A tap whose driver lies farther than SRAM_TAP_REACH from the gate drives the gate through a buffer placed halfway, and the trial times the tap with that buffer. Tried on the same placement with a BUFx6f added after the choice, no clock pin is above 47.2 ps, hold buffers at SRAM inputs rise from 182 to 257 and in all from 2,139 to 2,274, and setup at SS keeps +21.0 ps. Refusing such taps instead also meets the limit but leaves 917 hold buffers at SRAM inputs. Done in c945be4 with a BUFx12f timed in the trial: four gates take such a buffer, no clock pin is above 47.2 ps at typical on the flow's parasitics, and 214 of 2,255 hold buffers end at SRAM inputs.
     - sign-off clocks check, clock pin slew at typical (not yet run on 1.3), timing session at typical on the routed run and on both trial layouts (run)
   * - C6
     - Taps hung after the tree is balanced. The tree is built without the eight gates, and each trial times one gate while the gates after it are still off the tree. Hung on their taps, the gates' wires make 17,867 of the 17,962 clock pins later at SS, by 17.0 ps on average and by 26.9 ps at most (around u_core.u_factor.fetch_busy_q). Before repair 646 end points lie below the 10 ps hold margin at FF (7,895 ps short in all), against 538 (6,471 ps) with the gates off their taps. The tap table is also not the timing that the stage leaves. In the first run u_dict0's enable read +2.4 ps in its level 1 trial and -1.5 ps at the end of the stage, once u_fac's read gate had hung 48.5 um of wire on the same BUFx6f, which is below the floor of 0 ps that the trial kept. Repair recovered it (+59.1 ps after tree repair) and the extra hold, and the 1,957 hold buffers outside the SRAMs (1,287 in 1.2) are in part for this reason.
     - medium
     - After the last tap every gate is timed again, and those rows close the tap table. A gate whose inputs or enable then fall below the floor steps back one level, and the pass repeats until no gate moves. C5's buffers also keep each tap's extra load to one buffer input. The timing after the last tap is in the tap table since c945be4 (worst enable there +25.7 ps), but no gate steps back: the floor is a guard before repair, and the worst gate enable after routing is +101.9 ps.
     - the tap table (reports/sram_clock_taps.txt) with its rows after the last tap, a timing session that compares the register clock arrivals with the gates on and off their taps (run on both 1.3 runs)
   * - C7
     - The plan's figures and the tap labels. The macro clock moves 18 to 143 ps earlier at SS, not 35 to 90 ps as the plan says. The register files' write clocks on the root net move by 135 and 143 ps, and u_cov's read clock at level 0 by 18 ps. The plan's 605 hold buffers at SRAM inputs at global route are fewer than the 709 that it gives for u_dict0 and u_dict1 alone. In the search between levels the loop assigns level, so each net accepted after the first adds another + to the label, and a trial that accepts eight nets logs level 0++++++++.
     - low
     - The plan and its run record take the measured figures, and the search keeps the level reached by the climb with a single +. Both done (run record SRAM clock arrival and hold buffers, c945be4).
     - the tap table and the clock gate report of the 1.3 run (run)
   * - C8
     - Other effects of the earlier macro clock. No port path passes through an SRAM in either mode, so the views' port budgets do not see the change. The 298 port registers lie between -11.4 and +11.2 ps of the mean clock arrival at SS (-8.6 and +15.2 ps in 1.2), against sign-off's 46.9 ps. The macro clock pins, each driven by its ICGx4 alone over 3 to 4 um, see 41.2 to 42.3 ps of slew at typical. The worst setup into an accumulator register at SS is +47.2 ps (lane 1, acc_im_q[42]) against +35.0 ps in 1.2. A register file's write clock now leads its read clock (u_cov's by 124.8 ps at SS). The views hold no check between the two clocks, and no address is read and written in one cycle, so nothing depends on their order.
     - none
     - None needed.
     - timing session on the routed run (run), sign-off clocks check (port skew and slew) and the accumulator report (not yet run on 1.3)

Release 1.4 ECO plan
--------------------

The plan of the interrupt line test (irq_test at IRQ_ENABLE[15], built from spare cells on the release 1.3 layout) was reviewed independently against the 1.3 layout while its stage script was being written (I1 to I8), and the script follows the fixes below. Timing figures come from a timing session on the 1.3 final netlist and parasitics with the change applied to spares of the nearest groups (11, 12 and 6). New nets carry a wire estimate of 0.173 fF/um over 1.2 times their half perimeter, and the new branches of existing nets are not modeled, so the figures are estimates. With the change applied, the session's worst setup at SS (+17.1 ps) and worst hold at FF (+12.9 ps) in the func mode lie on base paths that the change does not touch. The rows K1 to K4 are the findings of the plan review, which were taken into the plan before it was filed.

.. list-table::
   :header-rows: 1

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - I1
     - Clock net of the new flop. The plan puts its CLK on a leaf of the clk tree without naming one. The answer gate's clock of cross_rdata[15] (``_017026_``) opens only on an answer or on the handshake reset, so with irq_test at 1 a reset of rst_n alone leaves it at 1 and irq stays high after the core reset. The leaves of irq and the enables arrive within 5 ps of each other at FF (clknet_leaf_130_clk 115.1 to 116.7 ps early and 135.8 to 137.8 ps late, clknet_leaf_132_clk 118.1 ps, the command registers' leaves 115.8 to 117.5 ps).
     - medium
     - CLK on clknet_leaf_130_clk, which clocks irq, irq_enable_q[0], [1], [3] and [4] and the handshake registers. The plan names the net and gives this reason.
     - delta proof and sign-off equiv check (the gate is proved as an enable), bench test of rst_n with irq_test set
   * - I2
     - Timing of the new paths with the flop as spare_12_sdf_0 on clknet_leaf_130_clk. Hold at FF is +40.8 ps into irq_test D (its own loop) and +51.3 ps from command_wdata_q through the key, +27.1 ps into irq D (+45.9 ps in 1.3) and +24.4 ps into cross_rdata[15] D (+36.7 ps). Setup at SS is +394.2 ps into irq_test D, the worst of its paths with the key decode among them (from the core reset through the write qualifier), +483.5 ps into irq D (+469.8 ps), +247.6 ps into cross_rdata[15] D (+266.9 ps) and +282.4 ps into irq_enable_q[2] D (+304.1 ps, through the new NOR2 on the write select). Every new path stays above the design's worst hold at FF (+12.9 ps) and worst setup at SS (+17.1 ps), so the worst margins that the 5 ps allowance is judged on do not move.
     - none
     - None needed. No base net gains more than two loads, so no buffer is added for load.
     - sign-off timing check of the ECO layout, setup at SS and hold at FF in both modes
   * - I3
     - Scan link. The leaf's segment of chain 2 runs from u_core.u_access.dict_err to u_reg_backend.u_req_sync.sync_q (11 flops). The net of irq's QN also drives the irq port through ``_072736_`` and output5495, and it carries the link into cross_ack, so an insertion after irq reroutes the port path. Inserted between dict_req and irq, the links keep +18.8 ps (dict_req into irq_test SI) and +20.9 ps (irq_test into irq SI) of hold at FF in shift, against +18.5 ps for the 1.3 link into irq SI. Chain 2 grows from 2,352 to 2,353 flops, so its number of inversions changes parity and its scan_out is inverted against 1.3 for the same pattern.
     - low
     - The flop takes a link that leaves irq's QN net alone. The stage links it into chain 3 between u_core.u_factor.shifted_q[10] and u_reg_backend.irq_enable_q[3], both on its clock leaf, and the ECO's scan_chains.txt lists it there (2,353 flops), so that the shift simulation takes the new length and polarity.
     - scan shift simulation of all eight chains on the ECO layout, netlist trace of chain 2, sign-off hold in the shift mode at FF
   * - I4
     - irq's output budget. With the link of I3 the net from irq's QN to the port is not touched, and only irq's D changes (spare_12_oai21_0 in place of ``_086808_``). The port keeps +356.5 ps of setup and +147.6 ps of hold at SS against the output delay of 375 ps, and +459.8 ps and +61.9 ps at FF, as in 1.3.
     - none
     - None needed.
     - sign-off timing check of the ECO layout, irq's output slack in the run record
   * - I5
     - Reset and the first access. With irq_test at 1, rst_sync_n falls at the third clk edge after rst_n, and at that edge test_d and irq_d are both 0, because both carry rst_inv. irq_test and irq therefore fall at the same edge as in the RTL. A keyed write executed in the first cycle after the release (execute is captured_q with rst_sync_n) sets irq_test at the end of that cycle and irq one edge later. A reset of reg_rst_n alone clears captured_q, so no write reaches irq_test, and read_n holds cross_rdata[15] at its reset value of 0.
     - none
     - None needed.
     - bench tests of the patch (rst_n in mid-traffic, reg_rst_n alone, an access in the first cycle after each reset), delta proof
   * - I6
     - A spare input taken from its tie net. Every used spare leaves its tie net, for example spare_12_high loses five of its eleven cells and spare_12_low the two inverters and the four inputs of the flop. A tie net whose wire is kept still reaches the pin that now belongs to a change net, which is a short between that net and the tie. The used cells, all inputs included, use the only NAND3, NOR3 and OAI21 of group 12 and the NAND3 and NOR3 of groups 11 and 6, so the nearest unused NAND3 to the register back end is then about 42 um from the command registers. ``_086808_`` takes its tied input from a spare tie net, which then drives a base cell.
     - medium
     - Every tie net that loses a pin has its wire destroyed and is routed with the change nets, and the nets_rerouted bound counts the six tie nets of groups 6, 11 and 12. The spare check on the ECO layout tells a used spare by its connections and accepts a base cell on a tie net.
     - frozen check (nets_rerouted), sign-off short and drc checks, spare check on the ECO layout
   * - I7
     - The gate table against the RTL. The key gates give 1 for bits 31:24 at 0xA5 and for no other value, test_next_n and test_d give irq_test's next state with its reset, and irq_d gives irq_old or rst_sync_n with irq_test. Every load of the write select ``_093913_/Y`` and of its inverse ``_093914_/Y`` (``_093915_`` to ``_093918_``, ``_096872_`` and rebuffer6643) ends in the data cones of irq_enable_q[4:0]. read_n (``_093939_/Y``) is the inverse of execute with ~dict_hit and the handshake reset, so it holds for every register access outside the dictionary window, writes included, and not only for reads. That matches the RTL, in which cross_rdata takes read_value on every such access, so a keyed write is answered with the old irq_test at bit 15. Each QN net is used with its inverted meaning.
     - low
     - The plan calls read_n the inverse of an executed register access outside the dictionary window.
     - delta proof, sign-off equiv check, bench tests of the patch
   * - I8
     - Reach of the spares. Group 11 beside the command registers holds one NAND3, so key_b comes from group 6, 33.6 um away. Its inputs n30 and n28 are the QN nets of command_wdata_q[30] and [28], which carry only an inverter and the next scan link (2.5 to 2.9 fF), and about 33 um of new branch adds an estimated 7 fF to each. The true nets w31 and w15 already drive 13 and 14 loads, which include the dictionary window's write data. The flop's SE is a case to hold, since on its tie the function is unchanged and the proof passes, but the chain is broken in shift.
     - low
     - Proposed: key_b formed in group 11 as NAND2 (w24, NOR2 (w30, w28)) from the true nets. Not taken: the stage keeps the plan's NAND3 of group 21 (44.7 um to its farthest pin), whose paths keep over 300 ps of setup at SS. SE goes to net7746, a branch of the scan_en tree beside the flop, and the chain check, the shift view and the scan shift simulation hold it to scan_en.
     - sign-off timing check of the ECO layout, scan shift simulation on the ECO layout
   * - K1
     - With irq_test as a plain read and write bit at IRQ_ENABLE[15], the locked bench's write of 0xFFFF_FFFF reads back 0x9F00 instead of 0x1F00 (0xFFFF_EFFF gives 0x8F00), and irq rises with every enable off. A host that writes ones to unused bits gets an interrupt that never clears.
     - high
     - irq_test is written only when bits 31:24 hold 0xA5. Such a write leaves the enables, and every other write leaves irq_test.
     - the locked bench's register tests unchanged in the patched copy, bench tests of the patch for keyed and unkeyed writes
   * - K2
     - irq and cross_rdata reset synchronously, so a term ORed into irq's data input without the reset captures 1 at the reset edge while irq_test is 1, and irq falls one edge late.
     - high
     - Each new term carries its register's own reset (rst_sync_n with irq_test into irq, the handshake reset into the read-back).
     - delta proof, sign-off equiv check, bench test of rst_n with irq_test set
   * - K3
     - The 1.2 ECO touched 423 nets and sign-off counted 579 rerouted, because the router also rewires untouched neighbours and clock trunks. A bound taken from the change's nets alone fails the goal, and a moved trunk shifts the clock arrivals on which the 5 ps allowance rests.
     - medium
     - The bound counts the change's nets, the tie nets that the used spares leave and the result of a trial route. Other nets are held where the router would move a clock trunk.
     - frozen check (nets_rerouted goal), sign-off timing check against the 1.3 margins
   * - K4
     - A used spare renamed to ``eco_*`` counts as one cell removed and one added. Kept as ``spare_*``, it is taken for an unused spare by the spare check, the view constraints, the chain check and the additions count, which leave its SE free in the shift view, skip it in the chain and fail on its loaded output.
     - medium
     - Spares keep their names, and these scripts tell a used spare by its connections.
     - frozen check (cells_added and cells_removed), spare check on the ECO layout, chain check, view timing check
