Release notes
=============

Release 1.5
-----------

Release 1.5 mends the scaling of the solve's quotients and is a new full layout of the block, in the outline, pins
and abstract of releases 1.2 to 1.4. The RTL now holds the interrupt line test that release 1.4 added as a
metal-only change, so ``make signoff`` builds one layout from the sources and signs it off with the configuration
doa_engine, and no ECO is applied. Releases 1.4 and 1.2 build their ECOs from their commits (tags v1.4 and v1.2). The
release run is recorded in the run record Release 1.5: on a clean clone of commit 48033d9 it ended in SIGNOFF PASS
for doa_engine (30 passed) with the release bars and every own check passing, in 56 minutes.

Changes
^^^^^^^

* Every quotient of the solve keeps 15 bits of its own. Before, each q16_i was put on the scale of the smallest pivot,
  so the quotient that carries a strong source kept one or two bits, and a clean source at the register defaults came
  back 25 to 31% off its amplitude, or was lost with every bin word zero and no flag. q16_i is now rounded at its own
  exponent and each numerator term is shifted in its lane by up to 11 bits, so that the numerator carries the
  precision of the 16-bit formats (arithmetic section, Quotients). In the reference model a source at any bin comes
  back within 0.7% of its amplitude at s = 0.5 and within 2.0% at s = 0.1, at three and four lanes and the register
  defaults, as the magnitude of the complex error. Every bin word of an iteration changes, and the expected results
  of every case are regenerated.
* The factor pass finds the largest row exponent in a pass over the rows before it forms the quotients, the lane's
  aligned term widens to 48 bits, and the numerator registers and normalizer of the bin power unit to 47 bits. The
  pivot minimum and its clock gate go (267 gates). The measured iteration stays at 13,187 cycles, because the solve
  starts before the quotients are formed.
* irq_test, its bench tests and its interface text are part of rtl/, tb/ and the interface document, and the locked
  irq_test checks run in the bench. The build and CI no longer include the ECO targets.
* New tests: the model test of a clean source at every bin, and the case clean_source in the bench, whose cells also
  catch the reciprocal unit's divisor fault that the case reset_reg/backpressure no longer shows.
* The interface document states when a cell starts, the framing error's cycle, the register port's acknowledge
  bounds, the header's cycle after a result is posted, and how requests meet the resets; the specification gives
  reg_clk's range.
* The size limit plans the statement of work's 50,000 cells, so the size check allows 75,000.

Open items
^^^^^^^^^^

* Synthesized size 62,145 cells, above the statement of work's 50,000.
* The substitution exponents ew and ez follow the worst case d_max / lambda_min, which costs up to about 2% of a
  clean source's amplitude at s = 0.1.
* The bench sees the reciprocal divisor fault through one bin of one cell of clean_source.
* The reference register fix for the flow's input delays (run record s_axis input hold) is not applied.
* Typical-only SRAM views behind the SRAM paths, power and IR drop.
* Not run: gate-level simulation with delays, ATPG, a layout at four lanes.

Release 1.4
-----------

Release 1.4 adds the interrupt line test, irq_test at IRQ_ENABLE[15], as a metal-only ECO on the release 1.3 layout.
``make signoff`` rebuilds the 1.3 layout from the sources of rtl/, constraints/ and flow/, checks that its routed DEF
is the 1.3 release layout byte for byte, builds the ECO on it and signs off both configurations, doa_engine (the 1.3
base) and doa_engine_eco (the ECO layout). Release 1.3 builds from commit 3305220 (tag v1.3). The release run is
recorded in the run record Release 1.4: on a clean clone of commit 9bae4a9 it ended in SIGNOFF PASS for doa_engine (30
passed) and for doa_engine_eco (31 passed) with the release bars and every own check passing, in 2 hours 25 minutes.
A first release run, of 2a1b7ab, failed the ECO's record check for want of doa_engine_eco rows in runs/signoff.csv,
which 9bae4a9 adds.

Changes
^^^^^^^

* irq_test is written only by a keyed write (0xA5 in bits 31:24 of a write to IRQ_ENABLE), which leaves the enables,
  and every other write leaves irq_test. While it is 1, irq is 1. rst_n clears it and reg_rst_n alone keeps it. The
  change, its bench tests, the interface text and a planted fault are one patch (eco/irq_test/irq_test.patch) that
  make applies to a copy of the sources.
* The change is drawn on 14 spare gates and one spare SDFHx1 of the 1.3 layout and on nets that the 1.3 netlist
  already has (eco/irq_test/README.rst). It is proved equal to the patched synthesis before anything is routed, on
  the final netlist by the layout stage and on the synthesized netlist in CI. Only the touched nets and the tie nets
  that the used spares leave are routed again, on M2 to M7. No cell is added, removed, moved or resized, fill
  included, and the supply layers above M7 are unchanged.
* The new flop is clocked from clknet_leaf_130_clk, the leaf of irq, and joins chain 3 between two flops of that
  leaf. The plan was reviewed with concrete cases before the layout of the release was made (design review I1 to I8,
  K1 to K4).
* Used spares keep their names. The spare check has an ECO mode that names the spares used and gives the largest
  distance to an unused spare of each kind, and the shift view, the chain check, the stage gate and the additions
  count tell a used spare by its connections.
* The cause of the s_axis hold padding of 1.3 is traced (run record s_axis input hold): the flow's stages read the
  constraints before the parasitics, so their reference register for the input delays differs from sign-off's. No
  base change is made in this release.
* CI applies the patch, runs the patched bench and proves the change on the synthesized netlist. The example delta
  of release 1.3 leaves CI and stays a make target.

Open items
^^^^^^^^^^

* Synthesized size 61,241 cells, above the statement of work's 50,000, as in 1.3.
* The s_axis inputs still set the base's worst setup; the fix traced in the run record waits for the next base
  layout.
* key_b takes the NAND3 of group 21, 44.7 um from its farthest pin, where the review proposed a NAND2 and a NOR2 of
  group 11. After the change the farthest standard cell from an unused NAND3, NOR2, NOR3 or OAI21 is about 44 um.
* The bound of 42 nets rerouted equals the release run's count, so it leaves no margin.
* Typical-only SRAM views behind the SRAM paths, power and IR drop, as in 1.3.
* Not run: gate-level simulation with delays, ATPG, a layout at four lanes.

Release 1.3
-----------

Release 1.3 is a new full layout of the block at release 1.2's function, in the 1.2 outline with the same pins, pin
order, pin shapes and abstract. The batch interrupt is now in the base RTL, so the block builds from its sources
alone and ``make signoff`` rebuilds one layout and signs it off with the configuration doa_engine. Release 1.2
builds from its commit (tag v1.2). Its release run is recorded in the run record Release 1.3.

Changes
^^^^^^^

* The batch interrupt patch of release 1.2 is part of rtl/, tb/ and the unit benches. Each register file port has its
  own clock gate (wclk on a write, rclk on a read), and BATCH and the batch count load under clock gates of their own.
  The changed modules are proved equal to release 1.2's (run records Module equivalence and Register file port gates).
* The SRAMs' clock gates are ICGx4 cells beside the macros' clock pins, hung higher in the clock tree, at the net
  where hold into the macro's inputs at FF needs no repair as far as setup allows, with a buffer halfway on long taps.
  The hold buffers that end at SRAM inputs fall from 1,866 to 217 (2,277 hold buffers in all, against 3,153) (run record SRAM clock arrival and
  hold buffers). The plan was reviewed with concrete cases (design review C1 to C8).
* 910 spare cells in 35 groups of 26, from the mix of the 1.2 ECO's logic, stand over the rows so that a later fix
  can be made in the metal layers alone. Every standard cell lies within 25 um of a complete group (run record Spare
  cells, and the integration notes).
* The views' constraints are written in two passes, by the router and by OpenSTA, so that neither timer reads more
  slack at a port than the block's own constraints, and every clk port of the shift view has a timed path (run record
  Constraints of the hand-off views).
* The ECO configuration and stages of release 1.2 leave main. eco/ keeps the patched copy, the patched synthesis and
  the proved delta as targets for the next ECO on the 1.3 layout (eco/README.rst).
* New reports and checks: the SRAM report (``make sram-report``), the spare check (``make spare-distance``), and
  ``make power-shares`` on a sign-off run's folder.

What was run
^^^^^^^^^^^^

The release run, ``make SIGNOFF_ARGS=--release signoff`` on a clean clone of commit 3305220 beside the lock with
build linked to an empty folder, built the layout, its GDS and views with their checks, and ended in SIGNOFF PASS for
doa_engine (30 checks passed) with every own check passing, in 69 minutes. An earlier release run, of 26df994, had
failed the gate-level simulation on the register file model's same-address assertion at time zero, from one random
start state. The model now leaves time zero out of that assertion in simulation, and the layout's sources did not
change between the two runs, whose routed DEFs are the same byte for byte. CI passed on 3305220 with an empty home
folder ("ci: 21 passed, 0 failed", 22 minutes 45 seconds beside the release run). The module equivalence jobs of
the changed modules, the review of the SRAM clock plan, the view check on the 1.2 view and the LEF comparison were
run as their records say.

What is open
^^^^^^^^^^^^

* The synthesized size is 61,241 cells, above the 1.1 target of 60,000 and 22% above the statement of work's 50,000.
* Setup at SS is +20.0 ps against release 1.2's +25.1 ps, within the 10 ps allowed. The worst path is an s_axis_*
  input, whose setup margin fell from +67.0 to +22.1 ps because hold repair pads those inputs to about 32 ps of hold
  at FF where 10 ps would do. The cause was not traced.
* The clock tree stage picks each SRAM tap on placement estimates and does not step a gate back after the other taps
  hang (design review C6); repair recovers the enables it costs.
* No mutant of the sign-off draw falls in the batch logic. The seven survivors of the draw are those of releases 1.1
  and 1.2.
* The view constraints are exact at SS setup and FF hold. At FF setup and SS hold the outputs read more slack than
  the block's constraints give.
* No metal-only change was made on a spare, no layout at four lanes, no gate-level simulation with delays and no
  ATPG.

Estimates
^^^^^^^^^

The SRAMs have typical views only. Every path that touches an SRAM, the workload power, the static IR drop and the
SRAM arcs of the timing models rest on those views and are estimates.

Release 1.2
-----------

Release 1.2 adds a batch interrupt to the signed-off release 1.1 as an ECO on its routed layout. BATCH at 0x0009
sets the number of cells in a batch, STATUS[12] batch_done is set with the cell_done of the cell that completes a
batch, and IRQ_ENABLE[12] puts it onto irq, so the host takes one interrupt for a batch of cells. Every other port,
register and timing budget is that of release 1.1. The 1.1 RTL, constraints and flow scripts are unchanged, and
``make signoff`` rebuilds the 1.1 layout, signs it off, then builds the ECO on it and signs that off with the
configuration doa_engine_eco. Its release run is recorded in the run record Release 1.2.

Changes
^^^^^^^

* The register back end's batch count, given in the interface document (Register port, Concurrent requests and
  Resets), as a patch to a copy of the RTL in eco/batch_interrupt.
* The ECO takes the cones of the 29 new and changed registers from the synthesis of the patched RTL into the 1.1
  database, proved equal to the patched netlist before placement: 271 cells added, 76 removed, none moved or
  resized, 579 nets routed again, the 18 new registers scan flops on six existing clock leaves and in the chains of
  their leaves (run record Batch interrupt ECO).
* The hand-off views are built from the ECO layout, and their constraints are plain SDC that a timing session reads
  with the kit and the views alone (run record Hand-off constraints).
* The sign-off bench's tests run in four runs instead of twelve and take less than 40 s together (run record Bench
  run time), and the batch tests join its runs.

What was run
^^^^^^^^^^^^

The release run, ``make SIGNOFF_ARGS=--release signoff`` on a clean clone of commit f635141 beside the lock, rebuilt
the 1.1 layout and its views and ended in SIGNOFF PASS for doa_engine (30 checks passed), then built the ECO and its
views and ended in SIGNOFF PASS for doa_engine_eco (31 checks passed, frozen among them), with every own check
passing on both layouts. CI passed on the same commit with an empty home folder. The batch logic was also run
against 22 hand-made faults in the four-state simulator (eco/batch_interrupt/tests.rst). In the release run the
bench's runs took 36.4 s (base) and 42.8 s (ECO) on a machine shared with other runs; alone they take 30.4 s.

What is open
^^^^^^^^^^^^

* The synthesized size stays that of release 1.1 plus the batch count: 61,129 cells for the patched RTL, above the
  1.1 target of 60,000 and 22% above the statement of work's 50,000.
* No mutant of the sign-off draw falls in the batch logic, so it rests on the batch tests and on 22 hand-made faults,
  21 of which fail the bench; the one left, a count not restarted at rst_n, shows at no port.
* The cones of the ECO are placed as synthesized, with no resizing for the layout; the new read multiplexer keeps
  +72.6 ps of setup at SS where the base's kept +235.1 ps.
* Plain OpenSTA reads the views' constraints cleanly but times an output delay with -reference_pin differently from
  the block's timer, and in the shift view it finds no timed path at the clk ports (run record Hand-off constraints).
* The open items of release 1.1 stand: the SRAM-input hold buffers, one clock gate for both ports of each register
  file, and no layout at four lanes, gate-level simulation with delays or ATPG.

Estimates
^^^^^^^^^

The SRAMs have typical views only. Every path that touches an SRAM, the workload power, the static IR drop and the
SRAM arcs of the timing models rest on those views and are estimates.

Release 1.1
-----------

Release 1.1 recovers area and power at the function of release 1.0. Nothing changes at the ports, cycle for cycle,
and the locked testbench passes unchanged. The block is a hard macro of 197.856 x 142.560 um (28,206 um2) with six
SRAMs, clocked at 938 ps, with the func and shift modes timed at the SS, TT and FF corners. Its release run is
recorded in the run record Release 1.1: SIGNOFF PASS with the release bars on a clean clone of commit 3536188.

Changes
^^^^^^^

* Every register group that loads on a condition sits behind a clock gate of its own, one for each load condition,
  with scan_en on its test enable (264 gates against 209). The accumulators load through a gate on their term valid,
  so the hold multiplexer has left the one-cycle add loop. The skid buffer's data registers stay on multiplexers,
  because their load conditions start at an input port.
* Each SRAM is clocked through its own gate on its access enable, and its read register through a gate on its read
  strobe. The macros' clock pins had drawn most of the block's power whether accessed or not.
* Registers whose readers want the complement store it and are named _n, which removes restoring inverters after the
  kit's inverting flops.
* The factor pass's pending G16 word and the engine core's 64-bit second covariance word are no longer registered.
* Synthesis runs at its highest effort.
* Global placement is routability-driven and the power grid's via stacks from M5 to M8 are two rows deep, so global
  routing ends with no overflow.
* A lock-up latch joins two leaves of a scan chain only where the link would keep less than twice the hold margin.
* The timing models carry the block's derates on every arc, and the port check fails when a model is more than 1 ps
  more optimistic than the routed design.

Synthesized cells fell from 68,294 to 60,859, placed cells from 76,247 to 70,019 and the workload power from 57.0 to
35.2 mW (an estimate). The run record Release 1.1 has the full comparison.

What was run
^^^^^^^^^^^^

The release run rebuilt the design from a clean clone and ran every check of the sign-off command with its release
bars, then the project's own checks on the routed design; all passed. A first release run, on commit 91b2ceb, had
failed on the mutant draw over all modules (25 of 30 against 26): no case of the sign-off bench had a cell that the
reciprocal unit's last quotient steps decide, so a stuck bit in the divisor copies of those steps survived. The
bench's run reset_reg now reads a case with two such cells, written by the reference model, and the draw caught 26
of 30. New tests came with the release: the bin write check of design review S7, the gated clock check of every
SRAM and read-register gate, the reset check on the synthesized netlist in four states, the factor write check of
the removed pending word, the lane and engine core testbenches in CI, the reciprocal unit testbench, and the new
case of the sign-off bench.

What is open
^^^^^^^^^^^^

* 60,859 synthesized cells miss the target of at most 60,000 by 859 (1.4%), and stay 22% above the statement of
  work's 50,000. Clock gating, complement storage, the two removals and the highest synthesis effort each took cells
  off (run records Clock gating by load condition, Register polarity and Removals in release 1.1), and two other
  synthesis seeds gave 61,230 and 61,299. Nine further complement attempts, judged by synthesis alone, reached
  60,351 at best and were not applied. The lanes' substitution stores (1,280 flops a lane with their read
  multiplexers), the datapath's adders and the registers that logic reads in both polarities hold most of the rest.
* The accumulator report's worst slack fell from +138.6 to +55.1 ps. The highest synthesis effort builds the add
  loop with longer carry chains (the accumulator report gives the cause); the loop still closes in one cycle with no
  exception.
* The hold buffers at SRAM inputs rose from 1,184 to 1,866, since the gates delay the macros' clocks, and the two
  register files share one clock gate where the design review asked for one a port.
* Not run: a layout at four lanes, gate-level simulation with delays, and ATPG.

Estimates
^^^^^^^^^

The SRAMs have typical views only. Every path that touches an SRAM, the workload power of 35.2 mW, the static IR drop
(0.72% on VDD and 0.81% on VSS) and the SRAM arcs of the timing models rest on those views and are estimates.

Release 1.0
-----------

Release 1.0 of doa_engine is the RTL re-frozen at three lanes and the flow at commit 5770378, signed off by the release run recorded in the run record Release 1.0. The block is a hard macro of 203.904 x 146.880 um with six SRAMs, clocked at 938 ps, with the func and shift modes signed off at the SS, TT and FF corners.

Contents
^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - RTL with the lane count as a parameter (three in this release, four also builds)
     - rtl/, with the lane tables generated by rtl/lane_tables.py from the reference model
   * - Constraints of both modes
     - constraints/
   * - Flow from synthesis to GDS, with scan, the clock tree, hold repair on the routed parasitics and fill
     - flow/, tools/
   * - Hand-off views: GDS, LEF abstract, Liberty at SS, TT and FF, final netlist, SPEF, SDC of each mode, the per-lane accumulator report and the port budget report
     - built by ``make views`` into build/flow/views
   * - Specification, interface, number formats, design review and integration notes
     - doc/
   * - Testbench, unit benches, the macro port check and the reference model with its cases
     - tb/, tests/, model/

The views are built from a clean checkout and are not kept in the repository. The LEF is read back against the GDS and the routed DEF, and the timing models' port arcs are compared with the port budgets, each time ``make views`` runs.

Changes since the first full sign-off
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

* The lane count is a parameter of the top, and three lanes were chosen by the sizing rule: 68,294 synthesized cells against 75,664 at four lanes, and 13,187 cycles an iteration against the limit of 14,000.
* The passes map bins onto three lanes with a bank select that alternates every round, a lane whose bin would be 128 or more takes no term, and the substitution stores hold 40 entries (design review S7 to S9).
* 111 register bits that were constants, copies or complements were removed, with each changed module proved equal to its earlier version.
* The scan chains are ordered by clock-tree leaf after the tree is built, with 749 lock-up latches between leaves, so the hold buffers fell from 9,296 to 2,182.
* The final stage extracts the routed design as sign-off does and repairs hold on those parasitics, so its setup and hold match sign-off's within about 0.1 ps.
* The measured size by unit is the specification's plan.

What was run
^^^^^^^^^^^^

The release run rebuilt the design from a clean clone and ran every check of the sign-off command with its release bars, then the project's own checks on the routed design: equivalence of the final netlist with the RTL, scan shift through all eight chains, reset to known outputs, the SLVT share, utilization and the accumulator feedback paths. CI (``bash .ci/run``) passed on the same commit with an empty home folder. The testbench passes at three and at four lanes, but the sign-off runs judge three lanes only, and no layout was built at four lanes.

What was not run
^^^^^^^^^^^^^^^^

* No ATPG and no fault coverage figure for the scan chains. Scan is checked by shifting through every chain.
* The kit has no LVS deck, so LVS traces the GDS's metal and vias to the cells' pins and extracts no device. The SRAMs are black boxes in the GDS.
* The kit has no antenna rules.
* The interface outcomes of concurrent requests in doc/interface.rst were read from the RTL and were not each simulated.
* The bench case with bin 0 dominant and the assertion of 128 bin writes a pass, planned for design review finding S7, were not written.
* The cause of the up to 10 ps by which the timing models are more optimistic than the routed design at the ports was not traced.

Estimates
^^^^^^^^^

The SRAMs have typical views only. Every path that touches an SRAM, the workload power of 57.0 mW, the static IR drop (1.06% on VDD and 1.17% on VSS) and the SRAM arcs of the timing models rest on those views and are estimates. The IR drop is static, with the supplies ideal at the M9 pins.
