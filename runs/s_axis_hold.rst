Hold padding at the s_axis inputs
=================================

Every s_axis_* input (146 bits) passes its port buffer and goes straight to a snapshot register on the west edge
(u_ingest.beat_data_q, beat_tag_q, beat_valid_q). The constraints give these inputs 610 ps of maximum and 0 ps of
minimum delay, counted from the register that ``at_mean_arrival`` chooses: the rising-edge register whose clock
arrival, midway between early and late, lies nearest the mean of all registers at every corner. Hold at FF therefore
sets that register's early arrival against the snapshot register's late arrival, with 8 ps of uncertainty, and the
flow repairs it to ``HOLD_MARGIN`` (10 ps). On the release 1.3 layout the bare paths would miss hold by up to 35.0 ps
at FF, so repair must pad them. A hold buffer is about 2.5 times slower at SS than at FF (a BUFx2 takes 11.3 ps at FF
and 28.2 ps at SS on these paths), so each picosecond of hold beyond the margin costs about 2.5 ps of setup at SS.

Release 1.3 signed off with its worst setup at these inputs, +20.0 ps at SS, where release 1.2 had +67.0 ps. The hold
that sign-off reads on them is 32.3 ps at FF, 22 ps above the margin.

Cause
-----

The reference register is fixed when the constraints are read. ``flow/setup.tcl`` reads them right after the
database, before any parasitics and before the scenes are defined, so each stage of the flow times the port budgets
from the register nearest the mean on bare wires. Sign-off and ``flow/port_budgets.tcl`` read the constraints again
on the extracted wires and choose another register. Each stage reads the constraints afresh, and the bare-wire choice
can change from one stage to the next as repair resizes cells.

On the release layout the stages chose as follows. The offset is the chosen register's midpoint against the mean at
FF, on the wires of that stage (the router in a scratch session, with the stage's own constraint reading):

.. list-table::
   :header-rows: 1

   * - Stage
     - Wires
     - Register chosen on bare wires
     - Offset at FF (ps)
     - Worst s_axis hold at FF before repair (ps)
     - Hold buffers added on s_axis inputs
   * - tree repair (input ``8_clock_tree.odb``)
     - placement estimate
     - u_core.u_lanes.g_lane[2].u_store.entries_q[640]
     - +15.1
     - -27.9
     - 254
   * - global route (input ``9_tree_repair.odb``)
     - global-route estimate
     - u_core.u_lanes.g_lane[0].u_lane.u_accumulator.acc_im_q[37]
     - -9.2
     - -26.6
     - 405
   * - hold ECO and final timing
     - extracted
     - the same acc_im_q[37]
     - -8.9
     - +23.7
     - 0

Tree repair counted from a register 15 ps late and left the inputs at +10.3 ps in its own view:

.. code-block:: text

   u_ingest.beat_data_q[35]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  183.59  193.86   10.27 (MET)

The global route stage then chose acc_im_q[37]. That register lies behind the lane clock gate and the accumulator
clock gate, on a leaf buffer that hangs straight on the root net, so its two gate delays put it at the mean on bare
wires while the other branches gain more wire delay than it does. Counted from it, the inputs lost 24 ps at once:

.. code-block:: text

   Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
           0 |       0 |       0 |            0 |    +0.0% | -26.563 | -2046.947 | u_ingest.beat_data_q\[3\]$_DFF_P_/D

Repair added 405 buffers there, and the 32.3 ps that sign-off reads adds up from three parts above the 10 ps margin:

* about 8.6 ps from the buffer steps (11 to 16 ps each at FF), since the worst input read +18.6 ps after the global
  route repair (global-route estimate, flow's register).
* 5.0 ps from the global-route estimate to the extracted wires (+23.7 ps in the flow's final timing).
* 8.6 ps from the reference register, since sign-off's choice (u_core.u_lanes.g_lane[1].u_store.entries_q[250] in the
  router) arrives that much later at FF than acc_im_q[37].

The last part also shows in setup. The flow's final timing reads +30.2 ps at SS on beat_data_q[62], and sign-off reads
+20.0 ps on the same path, because sign-off's register arrives 9.4 ps later at SS.

Release 1.2 had the same constraints and the same repair scripts. Only ``flow/clock_tree.tcl`` and the SRAM tap
settings in ``flow/config.mk`` changed between the two. In the rebuilt 1.2 layout the global route stage chose
u_core.u_lanes.g_lane[1].activity_q[0], 10.3 ps after the mean at FF, so repair saw the inputs 10 ps better than
sign-off does. It added 16 buffers on them there (67 more followed in the hold ECO), and sign-off reads 9.0 ps of hold,
below the repair margin. The choice swung by 19.5 ps at FF in the global route stage between the releases, and the
padding followed it.

The SRAM tap change is not the cause. Four tap buffers now hang on the root net, but both ends of these paths pass the
root buffer, and the snapshot registers' late arrival at FF against sign-off's register is 29.3 ps in 1.3 against
28.5 ps in 1.2 (beat_data_q[68]). The bare paths need 6 ps more in 1.3 (worst -35.0 against -28.9 ps at FF without
hold buffers), which accounts for a small part of the 335 extra buffers.

Results
-------

Both layouts were timed in OpenSTA with the extracted parasitics and the constraints read after the wires, as
sign-off reads them, and in the router with the flow's reading. The 1.2 layout is the base rebuilt from f635141
(``make final``). Its s_axis paths are those of the 1.2 ECO layout, whose record gives +67.0 ps and +8.9 ps.

.. list-table::
   :header-rows: 1

   * - Figure, s_axis_* inputs
     - Release 1.2 (f635141 rebuilt)
     - Release 1.3 (release layout)
   * - hold buffers on the inputs / in the design
     - 324 / 3,153
     - 659 / 2,277
   * - added by tree repair, global route, hold ECO
     - 241, 16, 67
     - 254, 405, 0
   * - worst setup at SS, sign-off's reading (OpenSTA)
     - +66.6
     - +20.7
   * - worst setup at SS, flow's reading (router)
     - +59.7
     - +30.2
   * - worst hold at FF, sign-off's reading (OpenSTA)
     - +9.0
     - +32.2
   * - worst hold at FF, flow's reading (router)
     - +17.8
     - +23.7
   * - median hold at FF, sign-off's reading (OpenSTA)
     - +16.7
     - +44.2
   * - hold buffer delay per input, median at FF / SS (ps)
     - 33.9 / 80.8
     - 69.6 / 169.8
   * - worst hold at FF without the hold buffers (OpenSTA)
     - -28.9
     - -35.0
   * - worst setup at SS without the hold buffers (OpenSTA)
     - +116.6
     - +120.6
   * - offset of the flow's register at FF, global route / extracted
     - +10.3 / +8.8
     - -9.2 / -8.9

Scaled linearly, buffers that left every input exactly 10 ps of hold at FF would give about +112 ps of setup on the
worst of them at SS in 1.3. The buffer steps make that figure an upper bound.

Next base layout
----------------

No base change is made in this release. The next base layout will read both modes' constraints again once the
parasitics are in place, in the tree repair, global route, hold ECO and final timing stages (after
``estimate_parasitics`` or ``read_spef``), as ``flow/port_budgets.tcl`` already does. Every repair then counts the
port budgets from the register that sign-off would choose on that stage's wires, and the flow's final timing reports
what sign-off reads.

A trial of that change was run in a scratch clone of the release commit, with the two reading lines added to those
four stages and nothing else changed, through ``make final``. In OpenSTA with sign-off's reading:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Trial
   * - hold buffers on the s_axis inputs / in the design
     - 659 / 2,277
     - 550 / 2,168
   * - worst s_axis setup at SS
     - +20.7
     - +30.7
   * - worst / median s_axis hold at FF
     - +32.2 / +44.2
     - +18.0 / +35.1
   * - worst setup at SS in the flow's final timing
     - +30.2 (s_axis)
     - +25.3 (u_core.u_denominator.partial_s2_q[141])
   * - worst hold at FF in the flow's final timing
     - +12.9
     - +13.0

The s_axis inputs then no longer bind setup. The trial's final timing reads the constraints as sign-off does, and its
worst setup is +25.3 ps at SS in the denominator, against +20.0 ps at sign-off for the release layout. The buffer steps and the change from estimate to routes still leave the inputs 8 ps above the
margin at the worst and 25 ps at the median.

Not checked
-----------

The shift mode, which times the same inputs from the same kind of reference, and hold at SS were not traced. The
global-route figures come from a fresh global route of the stage's database in a scratch session, not from the
stage's incremental one. The sign-off command was not run on either layout or on the trial, the trial layout went no
further than the final stage, and its stages before tree repair were not compared with the release layout's.
