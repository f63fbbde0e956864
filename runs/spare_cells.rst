Spare cells
===========

The flow places groups of spare cells after the scan stitch, so that a later fix can be made in the metal layers
alone. The mix of a group is taken from the one late fix that this block has had, the release 1.2 ECO. The groups stand
on a staggered grid, and every standard cell must lie within 25 um of a complete group. The figures below come from a
copy of the scan-stitched database of the flow at 2e03a87 (65,131 standard cells), taken through the spares stage and
every later stage of the working tree's flow to the final database, and from the final DEF of an earlier full run with
the 39 groups of the grid before the last change below.

Cells of the 1.2 ECO
--------------------

``make eco-delta`` at f635141 gives the logic that the ECO takes from the patched synthesis: 248 cone cells and 18 new
registers (DELTA PASS in round 1). The layout added five BUFx2, each in front of the new loads of a base net that
gained three or more. The cone cells by function:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Masters
   * - inverter
     - 119
     - INVx1 116, INVx2 2, INVx8 1
   * - buffer
     - 1
     - BUFx24 1
   * - NAND2, NAND3
     - 1
     - NAND2x1 1
   * - NOR2, NOR3
     - 4
     - NOR2x1 4
   * - AND, OR
     - 52
     - AND2 13, AND3 12, AND4 9, AND5 3, OR2 3, OR3 5, OR4 5, OR5 2
   * - AO, OA
     - 59
     - AO32 32, AO221 10, AO21 4, AO332 3, AO331 1, OA21 5, OA332 3, OA331 1
   * - AOI, OAI
     - 4
     - OAI22 4
   * - XOR, XNOR
     - 8
     - XOR2 6, XNOR2 2
   * - MUX, flop, other
     - 0
     -

Of the 119 inverters, 75 turn the QN output of a base register into its true value for the new read multiplexer, one
for each register bit read, and 44 lie inside the new logic. The AO32 and AO221 cells are that multiplexer, and the
AND and OR trees decode the register address. The 18 new registers became SDFHx1 scan flops.

Mix
---

A group holds the kinds of the cone in about the cone's shares, in inverting forms, because a metal-only change
builds AND, OR, AO and OA from NAND, NOR, AOI and OAI gates and the group's inverters. All cells are LVT.

.. list-table::
   :header-rows: 1

   * - Kind
     - Share in the ECO (271 cells placed)
     - Cells in a group
     - Share of the group's 24 logic cells
   * - inverter (INVx1)
     - 44% (16% inside the logic)
     - 8
     - 33%
   * - buffer (BUFx2, BUFx4)
     - 2%
     - 2
     - 8%
   * - NAND2, NAND3, NOR2, NOR3
     - 21% with AND and OR
     - 2, 1, 2, 1
     - 25%
   * - AOI21, AOI22, OAI21, OAI22
     - 23% with AO and OA
     - 1, 2, 1, 1
     - 21%
   * - XOR2
     - 3%
     - 1
     - 4%
   * - scan flop (SDFHx1)
     - 7%
     - 2
     - 8%
   * - tie cells (TIEHIx1, TIELOx1)
     -
     - 1, 1
     -

The inverters lie between the cone's two shares, because a small fix reads few register bits. The buffers are two so
that one group can drive a new fanout of a base net (BUFx4) and still give a plain buffer. Two flops let one group take
a two-bit register. A group has 26 cells, 2.858 um2 of cell area, and stands in four rows as a block of 2.70 x 1.08 um.
The inputs of the NAND, NOR, AOI and OAI gates are tied to the group's TIEHIx1, and those of the inverters, buffers,
XOR and flops to its TIELOx1.

Grid and distance
-----------------

The distance of a cell is the Manhattan distance from its centre to the nearest point of the bounding box of a
complete group. ``checks/spare_distance.py`` measures it on a placed DEF for every standard cell but the spares, taps,
fill and decap cells.

Groups stand on lines across the core, the first and last line on the core's south and north edges and the others
evenly between, at most 25 um apart (seven lines, 22.7 um apart). Along a line the groups are 44 um apart, every other
line is shifted by 22 um, and a line whose last group is more than 22 um from the east edge gets one more there. In
such a lattice the farthest point lies 22 um from the nearest group centre, less half the group's size. A point on a
macro or its keep-out moves to the nearest row, and is dropped when that brings it within 11 um of another. This gives
35 groups and 910 spare cells.

The first lattice was shifted a quarter pitch from the core's edges, and missed the edges:

.. list-table::
   :header-rows: 1

   * - Lattice (along a line x between lines)
     - Groups
     - Spares
     - Farthest cell (um)
   * - 40 x 20 um, a quarter pitch inside the edges
     - 35
     - 910
     - 28.3
   * - 48 x 23 um, lines and ends on the edges
     - 40
     - 1,040
     - 27.6
   * - 46 x 25 um
     - 35
     - 910
     - 27.6
   * - 44 x 25 um
     - 39
     - 1,014
     - 22.5
   * - 44 x 25 um, moved points within 11 um dropped
     - 35
     - 910
     - 22.5

The misses lay at the north edge and beside u_cov and u_fac, where the lines of groups meet the SRAMs between the
dictionary banks. The distribution after repair and detailed placement of the test copy, on 7_detail_place.def:

.. code-block:: text

   spare cells: 910 in 35 groups, 1.37% of 66473 placed standard cells
   distance from 65563 standard cells to the nearest of 35 complete groups (um):
     p50 13.1  p90 18.9  p99 20.4  max 23.0
     farthest: _074635_ at 173.0 74.9
       0 to   5 um    6701  10.22%
       5 to  10 um   13986  21.33%
      10 to  15 um   20442  31.18%
      15 to  20 um   22414  34.19%
      20 to  25 um    2020   3.08%
   SPARE DISTANCE PASS: 910 spares in 35 complete groups, every standard cell within 23.0 um of one (at most 25)

On the final DEF of the same copy, after the tree, repair, routing and fill, every group was complete, tied and open:

.. code-block:: text

   spare cells: 910 in 35 groups, 1.29% of 70778 placed standard cells
   distance from 69868 standard cells to the nearest of 35 complete groups (um):
     p50 13.1  p90 18.9  p99 20.4  max 23.0
       0 to   5 um    7335  10.50%
       5 to  10 um   14922  21.36%
      10 to  15 um   21641  30.97%
      15 to  20 um   23801  34.07%
      20 to  25 um    2169   3.10%

The flow's own final timing of that database gave +34.8 ps of setup at SS and +13.0 ps of hold at FF in the func
mode, with no routing or antenna violation and no electrical violator. The earlier full run with 39 groups gave 1,014
spares, 1.44% of 70,243 placed standard cells, and a farthest cell at 23.1 um.

Spare flops
-----------

CLK, D, SI and SE of each spare flop are tied low, so the flop is off the clock tree and on no chain. A flop on a leaf
would load the tree and switch its clock pin every cycle for nothing, and on a chain it would lengthen the chain by a
flop that captures only a constant. A metal-only change joins CLK to a nearby leaf net of clk that no clock gate feeds, SE to the
scan enable of that leaf's flops, and SI and QN into the chain just before the leaf's first flop, as the 1.2 ECO did
for its 18 registers.

The tree was built on the test copy three ways: by a plain clock_tree_synthesis with the flow's buffers and limits,
and by the clock tree script of the working tree (under rework) followed by the tree repair stage, each once with the
spare flops free and once with them under dont_touch, and by a plain tree with one dont_touch spare flop joined to
clk. All of them ran through, and every spare kept its master and its fixed place. The stage still leaves the flops
without dont_touch, since the tree builder has been seen to stop on a dont_touch flop elsewhere. Their fixed places
and the dont_touch tie nets hold them, and the spare check finds any change of master. The router refuses to take a pin off a dont_touch tie net, so a metal-only change
lifts dont_touch from the net first. The repair stage reports each tie cell of the groups as holding many pins and
leaves it so.

The timing gate of each stage counts a register clock pin without a clock as a fault, so the gate passes over the
CLK pins of cells named spare_*, and prints the rest as before. Sign-off's early run on the spared DEF passed lock,
placement, constrained, exceptions and sdc, and counted no register clock pin without a clock in either mode.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - With the spares
     - Change
   * - timing gate of each stage (flow/gate.tcl)
     - failed on the 70 spare flop clocks
     - passes over CLK pins of spare_* cells
   * - floorplan and scan targets (flow/check_floorplan.tcl)
     - failed: 70 spare flops in no chain
     - passes over flops named spare_*, and prints their count (PASS on 5_1_spares and 12_final)
   * - equivalence (12_final)
     - EQUIVALENT, 22 s
     - none
   * - scan shift (12_final)
     - SCAN SHIFT PASS, eight chains of 2,351, 2,352 and 85 flops
     - none
   * - SLVT share
     - 5.6% at 7_detail_place (5.7% without the spares), 6.0% at 12_final
     - none, the spares count as placed cells
   * - utilization
     - 58.7% of the core at 7_detail_place, 61.2% at 12_final
     - none, the spares count
   * - accumulator paths
     - ACCUMULATOR PASS
     - none
   * - reset check on the netlist, gate_without_reset.py, reset_registers.py, eco/delta.py
     - not reached: they read the synthesized netlist
     - none

The spares add 100.0 um2 of cell area (0.9% of the standard cells). Their leakage in the flow's own power report at SS
is 8.6 uW of the block's 1.56 mW, and they do not switch.

``tests/cases/check_faults/spare_distance.sed`` takes group 16 out, the XOR out of group 22, an input of group 5 off its
tie net, and joins an inverter of group 27 to rst_n. On the test copy's 7_detail_place.def the check then fails on all
four:

.. code-block:: text

   SPARE DISTANCE FAIL: 4 faults
     group 22 is incomplete: lacks XOR2x1_ASAP7_75t_L 1
     spare input spare_5_nand2_0/A is unconnected
     spare output spare_27_inv_0/Y drives PIN/rst_n on rst_n
     4043 standard cells lie farther than 25 um from a complete group, the farthest _099946_ at 42.2 um

On the routed DEF of the full run it fails on the same four. It also fails with a missing DEF or LEF and, with
--min-share 1.5, on the 1.37% of the test copy.

Release layout
--------------

The release run of 1.3 rebuilt the layout with the committed stage from a clean clone. The spare check on its final
DEF, as ``make signoff`` runs it:

.. code-block:: text

   spare cells: 910 in 35 groups, 1.29% of 70697 placed standard cells
   distance from 69787 standard cells to the nearest of 35 complete groups (um):
     p50 13.1  p90 18.9  p99 20.4  max 23.0
       0 to   5 um    7357  10.54%
       5 to  10 um   14932  21.40%
      10 to  15 um   21550  30.88%
      15 to  20 um   23795  34.10%
      20 to  25 um    2153   3.09%
   SPARE DISTANCE PASS: 910 spares in 35 complete groups, every standard cell within 23.0 um of one (at most 25)

The spares count in the placed cells, the utilization, the leakage and the power, not in the synthesized cells.
Against release 1.2, from the same run (sign-off figures, own utilization check, ``make power-shares``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
     - of which spares
   * - synthesized cells
     - 61,129
     - 61,241
     - none
   * - placed standard cells
     - 70,214
     - 70,697
     - 910
   * - standard cell area (um2)
     - 12,192
     - 12,274
     - 100
   * - utilization of the core
     - 60.9%
     - 61.2%
     - 0.4 points
   * - leakage at TT (mW)
     - 0.864
     - 0.879
     - 0.001
   * - workload power at TT (mW)
     - 35.3
     - 34.8
     - 0.001

The spares' tied inputs never switch, so their power is their leakage. The layout's full sign-off run passed slack,
electrical, DRC, LVS and every other check with the spares in place (run record Release 1.3). Power and leakage rest
on the typical-only SRAM views and are estimates.

Not run
-------

The figures of the test copy above are the flow's own, and its power figure was vectorless; the release layout's are
sign-off's. The two gate and floorplan exclusions were each shown to
fail still on a flop renamed away from spare_*. No metal-only change was made on a spare.
