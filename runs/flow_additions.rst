Cells added by the flow
=======================

Synthesis gives 68,294 standard cells, and the 1.0 release layout places 76,247 without taps, end caps and fill.
``flow/additions.py`` counts the difference by kind, from the names that the flow's steps give the cells they add,
and traces each hold buffer to the pins that it serves and each repair buffer to the driver of its tree:

.. code-block:: text

    python3 flow/additions.py build/flow/1_synth.v build/flow/12_final.v

``runs/flow_additions.txt`` holds its output for the release layout. The table gives it beside the layout of this
branch, which also has the placement and grid of ``runs/route_overflow.rst`` and the lock-up latch rule below.

.. list-table::
   :header-rows: 1

   * - Kind
     - Release 1.0
     - This branch
     - Added by
   * - hold buffers
     - 2,182
     - 2,493
     - hold repair after the tree, at global routing and on the routes, to the 10 ps margin at FF
   * - lock-up latches
     - 749
     - 651
     - the scan reorder, between leaves of the clock tree
   * - port buffers
     - 323
     - 323
     - ``buffer_ports``, one at each port that switches (197 inputs, 126 outputs)
   * - clock tree buffers
     - 472
     - 648
     - the tree builder, and one buffer for each SRAM clock
   * - tie cells
     - 171
     - 171
     - design repair, which splits constant nets that hold too many pins
   * - repair buffers
     - 4,159
     - 4,295
     - timing-driven placement and the setup and design repairs
   * - logic rebuilt by repair
     - 1,576
     - 1,482
     - setup repair, in place of synthesized cells
   * - synthesized cells removed
     - -1,679
     - -1,579
     - setup repair
   * - placed standard cells
     - 76,247
     - 76,778
     -

Kinds that stay
---------------

Each of these was checked against the need that put it there, and none was changed.

Hold buffers serve the SRAM inputs (1,184 in the release), register and clock gate inputs (952), scan inputs (29)
and the reset inputs of the synchronizers (17). The SRAM views ask 50 ps of hold at every input, which is about two
buffers for each of the 580 or so SRAM inputs that switch. The others mend paths that meet hold at FF by less than
the repair's 10 ps margin, on top of the 8 ps of hold uncertainty in the constraints. Whether that margin could be
smaller was not tried here.

Port buffers are one for each switching port, which the sign-off electrical check requires. The clock tree has one
leaf buffer for about 40 sinks, as the 60 ps limit on clock slew allows. The spread placement of this branch needs
176 more, since its leaves cover larger areas.

128 of the tie cells hold the write masks of u_cov and u_fac at 1, one for each of their 64 mask pins, because
design repair splits a tie cell that holds too many pins or too much wire. Sharing one among a few pins would save
about a hundred cells.

Of the repair buffers, 1,879 split the fan-out of register outputs, on the QN pin (1,396) or behind the inverter that
restores it (483), since the flops in use have only an inverted output. 997 are the buffer tree of scan_en, which
reaches 16,661 scan enables and the clock gates. 1,275 are on other logic. They were not tried for removal, since
the fan-out of register outputs follows from the RTL's registers rather than from the flow.

Lock-up latches
---------------

The scan reorder (``flow/scan_reorder.tcl``) orders each chain by clock-tree leaf and puts a DLLx1 latch wherever a
chain passes from one leaf to the next. A latch is needed only where the next leaf's clock can arrive late enough to
break the hold of the link, which is a bare wire from QN to SI of about 30 ps at FF. The tree repair
(``flow/tree_repair.tcl``), the first stage that times the fast corner in both modes, now joins each such link
directly, times it on the placement estimate, and keeps the latch unless the link keeps twice the hold margin (20 ps)
in every scene. A dropped latch is deleted with its net. The latch stays where timing the link gives no number.

The bound of twice the margin comes from a first try that dropped every latch whose link kept the margin alone.
That dropped 633 of 844 latches, but 402 of those links then took a hold buffer, most of them in the hold repair on
the routes. The skew between the two leaves was estimated well (routed minus estimated: 0.2 ps on average, 2.0 ps at
the 95th percentile). The bare link itself lost slack on the routes, 2.8 ps on average and up to 16.4 ps on the
217 dropped links that took no buffer, so links close to the margin fell below it:

.. list-table::
   :header-rows: 1

   * - Link hold slack without the latch, estimated at the tree repair (ps)
     - Latches dropped in the first try
     - Links that took a hold buffer
   * - 10 to 15
     - 230
     - 226 (98%)
   * - 15 to 20
     - 210
     - 157 (75%)
   * - 20 to 25
     - 100
     - 17 (17%)
   * - 25 to 30
     - 49
     - 1 (2%)
   * - 30 and more
     - 44
     - 1 (2%)

With the bound of twice the margin, the tree repair keeps 651 of the 844 latches of this placement:

.. code-block:: text

    lock-up latches: 651 of 844 kept

Of the 193 links joined, 23 took a hold buffer later, 2 of the 90 whose leaves share a parent buffer and 21 of the
103 whose leaves do not. Against the same placement with every latch kept, the layout has 193 fewer latches, 26 more hold
buffers and 122 fewer placed cells. The gain is small because few leaves of a chain are clocked
earlier than the leaf before them by enough to spare a latch.

.. list-table::
   :header-rows: 1

   * - Layout
     - Lock-up latches
     - Hold buffers (on scan inputs)
     - Placed cells
     - Hold at FF, func / shift (ps)
     - Setup at SS (ps)
   * - release 1.0
     - 749
     - 2,182 (29)
     - 76,247
     - +12.8 / +12.8
     - +30.5
   * - this placement, every latch kept
     - 844
     - 2,467 (30)
     - 76,900
     - +12.7 / +12.7
     - +34.2
   * - this placement, twice-the-margin rule
     - 651
     - 2,493 (56)
     - 76,778
     - +12.8 / +12.8
     - +36.8

Scan shift hold still closes. The flow's final report on the extracted routes gives +12.8 ps of hold at FF in the
shift mode on clk and +12.4 ps on reg_clk, and no scan input fails. The scan shift simulation
(``make scan-shift PLACED_STAGE=12_final``) shifts 128 bits through each of the eight chains in exactly its length of
clocks, and fails as it should with the 100th flop of chain 3 bypassed. The floorplan and scan check passes on the
final layout, with 54 to 127 latches on chains 0 to 6 and 2 on chain 7, and the equivalence check proves the final
netlist equal to the RTL (20 s).

Not run
-------

Sign-off was not run on this layout, so its slack, structure and crossing checks have not judged the dropped latches.
The reason given for the latches under ``[[allow]]`` in the sign-off configuration, and the specification's text on
the chains, still say that a latch sits at every change of leaf. A reorder that visits the leaves of a chain in
falling order of clock arrival would let more latches go, and was not tried. The hold margin and the sharing of tie
cells were not changed.
