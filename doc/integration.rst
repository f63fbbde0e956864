Integration
===========

doa_engine is delivered as a hard macro for the radar subsystem, which places two instances, one for each receive cluster. Each instance is a 203.904 x 146.88 um block with three lanes, its own two clocks, two resets and eight scan chains, and is joined to the SoC's grid on M9. The figures below that depend on the layout (die size, pins, supply straps, clock arrivals, chain lengths and every timing margin) come from the release layout of the flow at commit 69bbdb1, built with only runs/signoff.csv modified.

Hand-off views
--------------

``make views`` builds every view from a clean checkout into build/flow/views/, from the routed database of the flow and its extracted parasitics.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - layout
     - doa_engine.gds
     - the routed block with the kit's cell layouts; the SRAMs are empty placeholders, as the kit ships no layout for them
   * - abstract
     - doa_engine.lef
     - outline, every signal pin on its edge and layer, VDD and VSS on M9, and an obstruction over the whole die on M1 to M9
   * - timing models
     - doa_engine_slow.lib, doa_engine_typical.lib, doa_engine_fast.lib
     - the func mode at the ports, each corner written in a session of its own from the functional constraints without their driving cells
   * - netlist
     - doa_engine.v
     - the final netlist with scan, the clock tree and the repair buffers
   * - parasitics
     - doa_engine.spef
     - the block's own wires, for flat timing of the SoC
   * - constraints
     - doa_engine_func.sdc, doa_engine_shift.sdc
     - the block's constraints of each mode
   * - accumulator report
     - accumulator_paths.txt, accumulator_paths_detail.txt
     - every accumulator feedback path of every lane at SS with 5% derate, and the exceptions in force

Two checks run before the target finishes. The abstract is read back against the GDS and the routed DEF: the outline, the name, layer and rectangle of every pin, the GDS labels, the supply layer, and an obstruction over every routing layer that the layout draws on, pins aside. The port arcs of the three timing models are compared with the port budgets below. ``make lef-readback-fails`` and ``make liberty-ports-fails`` run the same checks on faulty copies made by the scripts in tests/cases/check_faults, and pass only when each check finds every fault.

The views leave out the following:

* Scan shift. The timing models hold scan_en and test_mode at 0, so the shift mode is timed only flat, from the netlist, the parasitics and doa_engine_shift.sdc.
* Exceptions with -through or -to, which the model writer does not carry. The bounds on the register-port crossings and on scan_out in the functional constraints are therefore missing from the models, which can make them tighter than the block, never looser.
* Power. The models carry no leakage or switching power.
* SRAM corners. The SRAM Liberty views exist only at the typical corner, so every path through an SRAM uses typical delays with a 10% derate at all three corners. The block's internal timing, and any figure that rests on it, is an estimate. No port path passes through an SRAM.
* Cut layers. The abstract obstructs M1 to M9 but no via layer.

The constraint files source the sign-off command's SDC helper, which places the port budgets at the mean clock arrival. They describe the block alone and are not meant to be read by the SoC's own timing.

Placement
---------

The block is placed in orientation R0 only. The die is a whole number of M4 and M5 pitches (48 nm) and of M6 and M7 pitches (64 nm) in both directions, but the tracks of these layers start a quarter pitch from its lower left corner (12 nm on M4 and M5, 16 nm on M6 and M7). Mirrored about the x axis, the M4 and M6 pins of the west and east edges would therefore lie half a pitch off the SoC's tracks, and mirrored about the y axis, the M5 and M7 pins of the south edge would. A quarter turn is ruled out because ASAP7's layers are unidirectional. With the platform's track offsets, the instance's origin must lie on a multiple of 0.96 um in x and y, so that every pin and the M8 and M9 tracks (80 nm) fall on the SoC's grid.

A placement keep-out of 2.16 um (eight rows) is kept around the block, the halo that the block keeps around its own macros. The block's own cells stop 2.16 um inside its edge, so the keep-out gives the SoC's router room to reach every pin on its own layer. The abstract obstructs M1 to M9 over the whole die, so no SoC wire may cross the block.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layers
     - Pins
     - Span (um)
     - Pin spacing (um)
   * - west
     - s_axis_*
     - M4, M6
     - 147
     - 4.140 to 142.716
     - 0.900 to 1.004
   * - east
     - m_axis_*
     - M4, M6
     - 83
     - 53.820 to 142.716
     - 1.036 to 1.132
   * - south
     - clk, reg_clk, rst_n, reg_rst_n, reg_*, irq, scan_in, scan_out, scan_en, test_mode
     - M5, M7
     - 105
     - 16.284 to 168.720
     - 0.404 or more, in groups
   * - die
     - VDD, VSS
     - M9
     - 18 VDD, 19 VSS straps
     -
     -

Pins alternate between the two layers of their edge. The span is that of the pin centres, along y on the west and east edges and along x on the south edge.

Power
-----

The block has one supply, VDD, and one ground, VSS. Each is a set of vertical straps on M9, 1.6 um wide at a pitch of 10.8 um and running from y = 2.151 to 144.729 um. The 19 VSS straps start at x = 3.36 um and the 18 VDD straps at x = 8.76 um, so the two alternate 5.4 um apart. The SoC's grid joins every strap, from the layer above or by M9 straps that land on the block's own at the same x positions.

The static drop inside the block is held to 3% of the supply on each rail, with 2.0 mW for each 256 x 128 SRAM and 0.8 mW for each 128 x 64 SRAM. That 3% is the block's share. The SoC's grid adds its own drop to it, so the integrator budgets the rest of the SoC's limit above the block's pins.

Clocks
------

clk is the LPDDR5 controller's 1,066 MHz clock (938 ps, 8,533 MT/s over 8), shared with the cube-buffer reader. reg_clk is the 200 MHz register clock and is asynchronous to clk. The only crossing is the register port's handshake, which the block synchronizes itself. Both clock pins are on the south edge.

Port budgets count from the mean arrival of each clock at the block's registers, so the SoC balances its tree to that latency. The models give the earliest and latest arrival as the clock tree paths of each clock pin, and the mean arrivals of the release layout are:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - clk
     - 189.53
     - 145.09
     - 120.60
   * - reg_clk
     - 56.99
     - 44.45
     - 37.44

Resets
------

Each domain has its own active-low reset, rst_n for clk and reg_rst_n for reg_clk. Each is asserted asynchronously at a two-flop synchronizer in its domain and released through it, and two plain flops follow, so every other register sees both edges of its reset on a clock edge. The clk-domain half of the register handshake is reset from reg_rst_n through a third synchronizer in the clk domain, never from rst_n. The registers of a domain take their reset values at the third edge of its clock after the pin falls and run again from the fifth edge after it rises, or the sixth when the rising edge meets the synchronizer's setup window. Each reset must stay low for at least four cycles of its own clock (3.75 ns for rst_n, 20 ns for reg_rst_n).

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - rst_n alone
     - The cell in progress is abandoned, the snapshot buffers empty, s_axis_tready, m_axis_tvalid and irq fall, and every clk-domain register outside the handshake takes its reset value. SRAM contents are kept but the dictionary is marked unloaded. A register request that the core had already taken completes with its own acknowledge and data. A request that arrives during the reset waits without an acknowledge until the core's reset is released.
   * - reg_rst_n alone
     - Only the reg_clk front end and the clk-domain half of the handshake reset, and the engine keeps running. A request already taken by the core completes there and its acknowledge is dropped. A request not yet taken is discarded.
   * - both
     - Either order of release is legal and ends in the reset state of both domains.

The two resets need no order. A host that starts register accesses before rst_n is released sees them wait until the core runs, and a DICT access in the core when rst_n is asserted ends with reg_err = 1. The Interface document, section Resets, gives the behaviour in full.

Test
----

Scan uses eight chains, scan_in[n] to scan_out[n]. In shift, scan_en and test_mode are 1 and both clocks run at 100 MHz from their own pins, with 5 ns for every scan and functional port. test_mode also drives every internal reset directly from rst_n and reg_rst_n, past the synchronizers, so the tester controls the resets. The synchronizer flops are not on a chain. Within a chain the flops are ordered by clock-tree leaf. Where a chain passes from one leaf to the next, a lock-up latch clocked from the leaf it leaves passes the bit on at the falling edge, which gives the next leaf half a period of hold whatever the skew between the two. The latches are transparent while the clock is low and add no shift cycle, and no chain mixes clocks. Every ASAP7 scan flop has only an inverting output, so a chain of odd length returns the pattern inverted. In the functional mode scan_en and test_mode must be held at 0.

The lengths below are those of the release layout, from scan_chains.txt, which the flow writes beside the routed design. The latches are counted in the final netlist.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Lock-up latches
   * - 0
     - clk
     - 2,366
     - 110
   * - 1
     - clk
     - 2,366
     - 170
   * - 2
     - clk
     - 2,366
     - 134
   * - 3
     - clk
     - 2,367
     - 118
   * - 4
     - clk
     - 2,366
     - 81
   * - 5
     - clk
     - 2,366
     - 77
   * - 6
     - clk
     - 2,367
     - 55
   * - 7
     - reg_clk
     - 85
     - 4

Timing
------

Every port is registered at its edge, and no output depends combinationally on an input. The SoC must meet these budgets outside the block, counted from the mean clock arrival at the block's registers, with a minimum of 0 on each, at 28 ps setup and 8 ps hold uncertainty and 5% derate. The model margins are those of the port check on the release layout's models, at input and clock transitions up to 40 ps and 5 fF on each output, with the clock arrivals above derated by 5% against the budget. The routed margins are the worst slack of each port group on the routed design itself, in the functional mode with its own constraints, derates and uncertainty, propagated clocks and the extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Clock
     - Budget outside (ps)
     - Model setup, SS (ps)
     - Model hold, FF (ps)
     - Routed setup, SS (ps)
     - Routed hold, FF (ps)
   * - s_axis_* inputs
     - in
     - clk
     - 610
     - 83.1
     - 5.5
     - 80.6
     - 17.8
   * - s_axis_tready
     - out
     - clk
     - 610
     - 110.3
     - 67.0
     - 101.8
     - 58.1
   * - m_axis_tready
     - in
     - clk
     - 420
     - 173.1
     - 11.3
     - 164.1
     - 18.2
   * - m_axis_* outputs
     - out
     - clk
     - 420
     - 224.0
     - 43.1
     - 224.6
     - 34.8
   * - irq
     - out
     - clk
     - 375
     - 310.4
     - 72.0
     - 301.1
     - 62.2
   * - reg_req, reg_we, reg_addr, reg_wdata
     - in
     - reg_clk
     - 2,500
     - 2,324.0
     - 3.8
     - 2,328.2
     - 13.4
   * - reg_ack, reg_err, reg_rdata
     - out
     - reg_clk
     - 2,500
     - 2,234.9
     - 61.3
     - 2,234.4
     - 57.5

The hold margin of the s_axis_* inputs is smallest in the SS model (5.1 ps). These margins are estimates. The two sets are taken under different conditions, since the routed figures keep the constraints' driving cell (BUFx4) on every input while the models are checked over a range of transitions. The routed setup margin is up to 9.3 ps below the model's (irq), and the routed hold margin of the outputs up to 9.8 ps below, while the inputs have 6.9 to 12.3 ps more hold on the routed design. The cause of the difference was not traced further, so the SoC should plan on the smaller figure of each pair, and the sign-off command's port timing is the figure that binds.

The block's internal figures are estimates wherever they rest on the typical-only SRAM views: the worst setup slack at SS (+30.5 ps) and hold slack at FF (+12.8 ps) of the routed design in the flow's own final timing. The accumulator feedback paths do not pass through an SRAM. In the release layout each of the 1,176 paths of each of the six accumulator registers (acc_re_q and acc_im_q of three lanes) closes in one cycle, the worst with 138.6 ps of slack (lane 0, acc_re_q), and no exception touches them.
