Batch interrupt ECO
===================

Release 1.2 adds BATCH, STATUS.batch_done and IRQ_ENABLE[12] to the routed release 1.1 database by the ECO of
eco/batch_interrupt (its README gives the method). The figures below are those of the ECO layout built by
``make eco`` at commit 8230738 on the 1.1 database rebuilt by ``make views`` from the same commit, and of the runs of
the sign-off configuration doa_engine_eco named in each section. The 1.1 figures come from the sign-off
configuration doa_engine on the rebuilt 1.1 database (``signoff run signoff/doa_engine.toml --only slack``), which
equal those of the 1.1 release run.

Method
------

Synthesis of the patched RTL gives 61,135 cells against the base's 60,865. Being flat, it differs from the base in
structure everywhere, so only the changed cones are taken. The equivalence checker, comparing the patched netlist
with the base's register by register, found 18 registers without a partner and one register whose data differ
(cross_err). The delta script adds the ten registers whose cones reach a new register (cross_rdata[7:0],
cross_rdata[12] and irq), and takes the cones of these 29 registers from the patched netlist, 248 cells. The base
netlist with the delta applied was proved equal to the patched netlist in the first round, register by register
(34,768 compare points, all compared, none open).

.. code-block:: text

   new registers 18
   changed registers 11: cross_err cross_rdata[0..7] cross_rdata[12] irq
   cone cells 248
   DELTA PASS: the base with the delta equals the patched netlist (round 1)

In the layout every base cell was locked and the fill taken out. The delta's cells were placed at the mean of the
pins they connect to and legalized in the gaps (largest displacement 3.0 um). Five base nets that gained three or
more new loads drive them through a new BUFx2 (the two reset bypasses, the scan enable branch and two register
outputs). The old data cones of the 11 changed registers left 76 base cells without a load, which were removed:
64 synthesized cells and 12 buffers of the 1.1 repair. The 18 new registers are SDFH scan flops on six leaves of the
clk tree (at most four new sinks on a leaf, 1.5 to 20.7 um from the leaf buffer), each stitched into the chain of its
leaf before the leaf's first flop. Chain 3 grows from 2,350 to 2,359 flops and chain 4 from 2,349 to 2,358. The 423
touched nets lost their wires and were routed again by incremental global route and detailed route, with no
violation left. The repair stage, on the extracted routes with the constraints read again on them, found every scene
above its margins (5 ps setup, 5 ps hold) and changed nothing. Fill and the final extraction followed.

Cells and nets
--------------

From the frozen and goals figures of ``signoff run signoff/doa_engine_eco.toml --only frozen,slack,parasitics,electrical,routing``:

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO
     - Bound
   * - cells added
     - 271 (248 cone cells, 18 registers, 5 buffers)
     - 284, the synthesized netlists' difference of 270 and 5%
   * - cells removed
     - 76
     - listed in [frozen]
   * - cells resized
     - 0
     -
   * - cells moved
     - 0
     - 0
   * - nets rerouted
     - 579
     - recorded

Timing
------

Worst slack in ps, the 1.1 layout beside the ECO layout, from the slack check of each configuration:

.. list-table::
   :header-rows: 1

   * - Check
     - 1.1
     - 1.2 ECO
   * - setup, func, SS
     - +25.2
     - +25.1
   * - setup, func, FF
     - +187.3
     - +188.2
   * - setup, shift, SS
     - +701.0
     - +701.1
   * - setup, shift, FF
     - +820.9
     - +820.9
   * - hold, func, SS
     - +32.6
     - +32.9
   * - hold, func, FF
     - +8.7
     - +9.7
   * - hold, shift, SS
     - +33.1
     - +31.9
   * - hold, shift, FF
     - +7.7
     - +6.6

The worst paths of both layouts are base paths (the reciprocal unit at SS setup, the snapshot inputs at FF hold in
the func mode, scan_in[3] into lane 1's product register in the shift mode). The new logic's own worst setup at SS
is +72.6 ps (core reset to cross_rdata[4] through the new cone), as the flow's timing of the ECO layout reports. The
worst clock gate enable is +75.3 ps on both layouts; the register back end's gates lose up to 19.2 ps through the
shared reset. Figures of paths at an SRAM pin rest on the typical-only SRAM views and are estimates.

Frozen items
------------

The [frozen] table starts from build/flow/12_final.def and keeps ports, pins, pin_order, outline, placement and
clock_tree. The run above passed all seven items:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 366 s
           note: placement: frozen.except allows 76 changes
           note: clock_tree: frozen.except allows 18 changes

The 76 placement exceptions are the removed cells, each named. The 18 clock tree exceptions are the new registers,
named by pattern. The ports, pins, pin order and outline are unchanged with no exception.

Equivalence
-----------

Sign-off's equiv check proves the final netlist equal to the patched synthesis register by register. The project's
own equivalence check (make eco-checks) proves the final netlist equal to the patched RTL with scan_en held at 0,
with all 1,628 compare points of the word-level reference compared and none open. The delta's proof above covers all
34,768 register and output compare points of the patched netlist against the base netlist with the delta. No
changed cone therefore rests on random cycles alone. The rtl check's random cycles cover only the points its own
proof leaves open, which the sign-off report lists.

What failed first
-----------------

- The first layout named the new registers with plain brackets, where the base's names hold escaped ones. The
  routing check passed, but sign-off's extraction read the DEF's bracket as a bus index and left 47 touched nets
  without parasitics. The registers now take escaped names.
- The first chain list named only 4 of the 18 new flops, because the insertions were keyed by a name that Tcl's list
  reading had stripped of its backslashes. The scan shift check failed on chains 3 and 4. Insertions are now keyed by
  the instance.
- The delta tied nine new cells straight to the core reset bypass, an AO22x1 that drove four loads. Its slew at SS
  rose from 71 to 201 ps and clock gate enables lost up to 98 ps. Base nets that gain three or more new loads now
  drive them through a buffer of their own.
- Repair first read the constraints before the parasitics, which moved the ports' reference register by 10 ps of
  latency at FF, and the router's hold repair padded 120 narrowly met base endpoints with 172 buffers. The stage now
  reads the constraints again on the parasitics and repairs only below its margins.
- The first clock leaves were chosen among those of the register back end alone, some 80 um away. Any leaf of clk
  that no clock gate feeds and that a chain passes is now a candidate.

Not run or not met
------------------

- A lock-up latch was not added on chain 3, where the leaf that the new registers join is entered from a command
  register's leaf with no latch. The link keeps 21.4 ps of hold at FF in the shift mode, above the reorder's rule of
  twice the 10 ps margin, and the 1.1 link on the same spot kept 18.9 ps.
- The delta's cones are taken as synthesized, with no resizing for the layout, so the new read multiplexer is slower
  than the base's (worst setup into the changed registers +72.6 ps against +235.1 ps), though it meets timing.
