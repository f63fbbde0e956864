SRAM clocks on the register tree
================================

The tree was first built with the six SRAM clock pins off the clock net, and each pin was then joined to the leaf net
that clocks most of its wrapper's read registers. Each macro clock pin loads 25 fF, so the leaf buffer of u_fac (a
BUFx6f with 42 other sinks) drove 87 fF at a slew of 176 ps, and the last 60 um of wire to the pin added 124 ps. The
macro was clocked 185 ps after its read registers, and hold into it failed at the fast corner:

.. code-block:: text

    42   87.41  176.34   64.44  285.75 ^ clkbuf_leaf_102_clk/Y (BUFx6f_ASAP7_75t_L)
                304.45  124.21  409.96 ^ u_fac.u_macro/wclk (fakeregfile_128x64)
                                -128.35   slack (VIOLATED)

Each SRAM now gets a buffer of its own, driven from the branch net above the read registers' leaf buffer and placed by
the tool near the macro, so that the macro and its read registers sit at the same depth of the tree. The views carry
a hold check of 50 ps at every SRAM input, which is the hold that the plan asks for, so the repair needs no extra
margin there.

.. list-table::
   :header-rows: 1

   * - SRAM clock
     - u_fac clock at SS (ps)
     - its read registers (ps)
     - worst hold at an SRAM input
   * - on the leaf net
     - 410
     - 225
     - -128 ps before repair
   * - own BUFx6f on the branch, routed
     - 296
     - 212
     - +33 ps after repair (FF)
   * - own BUFx12f on the branch, routed
     - 269
     - 199
     - +43 ps after repair (FF)

The macros still come about 70 ps after their read registers at SS, most of it in the wire from the buffer to the
macro's pin edge. That costs a few hold buffers at each SRAM input, but few in all: of the 10,696 hold buffers at
global route, the chains of 157 end at an SRAM input and those of 6,961 at a scan input. The scan chains, stitched by
place before the tree, cross leaf clusters, and their hold at the fast corner is what the hold buffers mostly pay for.
