Hold buffers on the scan chains
===============================

The eight scan chains are stitched by location after global placement, before the clock tree exists. The tree builder
then groups the flops into leaf clusters of about 32 sinks (569 leaves on clk), and many of those sit behind the clock
gates of the lane stores. Two neighbours in a chain therefore often hang on different leaves, and in places on
different gated branches. At the fast corner the QN to SI path of such a pair is a bare wire of about 30 ps, so any
skew over some 20 ps breaks hold. Before hold repair, on the tree as built, 9,872 of the 18,023 links crossed a leaf
and 1,038 of them failed hold outright, while the 8,151 links inside a leaf all met it with at least 12.5 ps to
spare. The worst crossing ran from a store entry on its gated leaf to the lane register beside it, 1.2 um away,
clocked 35.5 ps later (shift mode, FF, placement estimate; the func mode gives the same slack, since the SI checks of
the scan flops are not conditioned on scan_en):

.. code-block:: text

    32   25.43  24.96  20.86  120.35 ^ u_core.u_lanes.g_lane[2].u_store.g_entry[31].u_clock_gate.u_icg/GCLK
                25.34   1.71  122.06 ^ u_core.u_lanes.g_lane[2].u_store.entries_q[1000]$_DFF_P_/CLK
     2    1.36  14.58  31.28  153.34 v u_core.u_lanes.g_lane[2].u_store.entries_q[1000]$_DFF_P_/QN
                14.58   0.06  153.40 v u_core.u_lanes.g_lane[2].u_lane.own_re_q[10]$_DFF_P_/SI
    ...
    32   37.14  25.68  26.88  148.81 ^ clkbuf_leaf_11__018560_/Y (BUFx12f_ASAP7_75t_L)
                35.73   8.79  157.59 ^ u_core.u_lanes.g_lane[2].u_lane.own_re_q[10]$_DFF_P_/CLK
                       -15.89   slack (VIOLATED)

Hold repair paid for these crossings with buffers. Of the 9,296 hold buffers in the routed design, the chains of
7,035 ended at a scan input.

The chains are now ordered again at the end of the clock tree stage (``flow/scan_reorder.tcl``). Each chain keeps its
flops, its ports and its clock, so the chain lengths, chain 7 on reg_clk and the chain list in
``build/flow/scan_chains.txt`` stay as the checks expect. Within a chain the flops are grouped by the net on their
clock pin, which is the leaf buffer or the clock gate that drives them. The leaves are ordered by their centres with
the same path as the stitch (north up the west half of the band, south down the east half), and the flops of a leaf
are taken nearest first from where the chain enters it. Where a chain passes from one leaf to the next, a DLLx1
lock-up latch is placed beside the last flop of the leaf and clocked from its leaf net. The latch is open while the
clock is low, so the next leaf receives the bit at the falling edge and has half a period of hold whatever the skew,
while the latch's own hold check is against its own leaf. No chain mixes clocks, so no latch is needed for that. The
reorder gives 896 latches (85, 142, 128, 120, 182, 158 and 73 on chains 0 to 6, and 8 on chain 7), listed under
``[[allow]]`` in the sign-off configuration. The floorplan and scan check traces chains through them and requires
each latch to be on the chain's clock.

After the reorder no scan link fails hold before repair. The link slack is at least 11.3 ps inside a leaf, the worst
latch input has 15.6 ps and every scan input behind a latch has over 5 ns (shift mode, FF, routed):

.. code-block:: text

    scan_lockup_4_104/D (DLLx1_ASAP7_75t_L)  139.02  154.60   15.58 (MET)
    scan_lockup_0_1 (negative level-sensitive latch clocked by clk) to u_core.u_lanes.g_lane[1].u_lane.u_product_re.row1_q[22]$_DFF_P_/SI
                                                    5004.07   slack (MET)

Hold buffers are counted as the instances named hold* in the database; no hold repair runs between global routing
and the hold repair on the routes, so the count at global route is the one that detailed routing receives. Hold
slack is the flow's final report at FF, worst over both clocks, and for the first row the sign-off figure too.

.. list-table::
   :header-rows: 1

   * - Layout
     - Hold buffers at global route
     - Hold buffers, final
     - on scan inputs, final
     - Lock-up latches
     - Hold at FF, func (ps)
     - Hold at FF, shift (ps)
   * - chains by location (edcda85)
     - 9,296
     - 9,296
     - 7,035
     - 0
     - +5.2 (sign-off +3.6)
     - +5.2 (sign-off +3.6)
   * - chains by leaf, latches between leaves, hold repair on the routes (8fe741e)
     - 2,271
     - 2,453
     - 30
     - 896
     - +12.9
     - +12.9

The standard cell area fell from 14,207 to 13,866 um2. The hold repair after the tree inserted 1,760 buffers in place
of 7,507, the one at global route 514 in place of 1,789, and the repair on the routes (``flow_vs_signoff.rst``) 182.
The hold buffers left are on paths into the SRAMs (393) and on functional and port paths (about 2,000), as before.
Setup at SS came out at +28.1 ps, against +25.1 ps before, with the final stage now reading the extraction that
sign-off runs. With the reorder alone and the router's extraction it read +22.0 ps, and +29.2 against +30.2 for the
base layout once both were read with sign-off's extraction, so the reorder costs about 1 ps of setup at most.

The first version of the reorder (37774d3) walked back from scan_out through buffers and inverters to the old last
flop, and on chain 6 it moved the input of an inverter that repair had shared with logic. Scan shift passed, but the
equivalence check of the routed netlist found no answer where it had passed in 17 s before. Since 8fe741e only the
buffer at scan_out moves, the cells between it and the old last flop are dropped with the old links, and the netlist
after the tree and the routed one are proven equal to the RTL (23 s). The hold figures of the faulty runs differed from
the last row by under 1 ps and 20 buffers.

A clean run of the committed flow at be81067 in a new folder (``FLOW_BUILD=build/flow_fresh``, 4 min 14 s on 8
threads) gave the same netlist as the stage-by-stage run up to detailed placement, then figures about 1 ps and a few
dozen buffers apart, so the repair steps vary by that much from run to run.

The scan shift check (``make scan-shift PLACED_STAGE=12_final``) shifts 128 bits through every chain in the expected
number of clocks, and fails as it should with the 100th flop of chain 3 bypassed. ``make check-floorplan`` passes on
the stitched design and on ``CHECK_STAGE=12_final``, and ``make check-floorplan-fails`` still fails on its faulty DEF. The equivalence check passes on the routed netlist
(``make equiv EQUIV_STAGE=12_final``).
For the routed DEF the check's wire test was rewritten, because OpenROAD has no per-shape list of a net's routed
wire. The latch tracing was not shown to fail on a faulty routed DEF. The sign-off structure and crossing checks,
which judge the latches, were not run here.
