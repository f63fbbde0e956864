Integration
===========

doa_engine is delivered as a hard macro for the radar subsystem, which places two instances, one for each receive cluster. Each instance is a 197.856 x 142.56 um block with three lanes, its own two clocks, two resets and eight scan chains, and is joined to the SoC's grid on M9. The figures below that depend on the layout (die size, pins, supply straps, clock arrivals, chain lengths and every timing margin) come from the release 1.5 layout. Release 1.5 is a new layout of the base RTL, which now holds the interrupt line test that release 1.4 added by a metal-only ECO, so no ECO is applied to it. It keeps the die, pins, pin shapes and supply straps of releases 1.2 to 1.4, and its abstract is the same file byte for byte as theirs (sha256 8e9aff2e2639528a2fd87c6bdd84159cd47be056a46fad2b5118b135c7876606), so an SoC floorplan made with the 1.2 abstract stands.

``make views`` builds the layout and its views in build/flow. A script reads every layout figure below from that folder, or from any other build folder. It fails when a report that it reads is missing or when the spare check fails on the final DEF:

.. code-block:: text

   python3 flow/integration_figures.py build/flow

The figures here were read from a routed build of the release 1.5 layout, whose final DEF has sha256 6c7976132498388d2de779bddf8d40b57dd98802bf37e9b8cf222171ff4460e2, the same file as the release run of commit 48033d9 built. Its stage inputs match commit e579c29, as the script checks, and no later commit of the release changes them.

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
     - the func mode at the ports, each corner written in a session of its own from the functional constraints without their driving cells, with the block's derates in every arc and clock tree path
   * - netlist
     - doa_engine.v
     - the final netlist with scan, the clock tree and the repair buffers
   * - parasitics
     - doa_engine.spef
     - the block's own wires, for flat timing of the SoC
   * - constraints
     - doa_engine_func.sdc, doa_engine_shift.sdc
     - the block's constraints of each mode, as plain SDC that reads no other file
   * - accumulator report
     - accumulator_paths.txt, accumulator_paths_detail.txt
     - every accumulator feedback path of every lane at SS with 5% derate, and the exceptions in force

Three checks run before the target finishes. The abstract is read back against the GDS and the routed DEF: the outline, the name, layer and rectangle of every pin, the GDS labels, the supply layer, and an obstruction over every routing layer that the layout draws on, pins aside. The port arcs of the three timing models are compared with the port budgets below, and each model is read again under the driving cells and reference registers of the routed run and compared with the routed design's own port timing. The port check fails where the slow model's setup or the fast model's hold reads more than 1 ps more optimistic than the routed design. The view timing check reads the two constraint files with only the kit's Liberty at SS and FF, doa_engine.v and doa_engine.spef, and fails on a file that reads anything outside the views, on an error and on a constraint that matches nothing. It then times the views in the router's timer and in OpenSTA, and compares the worst slack of every port group, setup at SS and hold at FF in both modes, with the block's own constraints on the routed design. Neither timer may read more slack than the block's constraints give, by more than 0.1 ps in the router (the rounding of the block's reports) or 1 ps in OpenSTA. Every port that the block's constraints time in the shift mode must also have a timed path in both timers. On the release 1.5 views the largest excess is 0.048 ps in the router and 0.041 ps in OpenSTA, and all 333 ports of the shift view are timed. ``make lef-readback-fails``, ``make liberty-ports-fails`` and ``make view-timing-fails`` run the same checks on faulty copies made by the scripts in tests/cases/check_faults, and pass only when each check finds every fault.

The views leave out the following:

* Scan shift. The timing models hold scan_en and test_mode at 0, so the shift mode is timed only flat, from the netlist, the parasitics and doa_engine_shift.sdc.
* Exceptions with -through or -to, which the model writer does not carry. The bounds on the register-port crossings and on scan_out in the functional constraints are therefore missing from the models, which can make them tighter than the block, never looser.
* Power. The models carry no leakage or switching power.
* SRAM corners. The SRAM Liberty views exist only at the typical corner, so every path through an SRAM uses typical delays with a 10% derate at all three corners. The block's internal timing, and any figure that rests on it, is an estimate. No port path passes through an SRAM.
* Cut layers. The abstract obstructs M1 to M9 but no via layer.

The constraint files are plain SDC. They source no file, define no procedure and propagate every clock, so a timing session reads them on their own with the kit's Liberty, doa_engine.v and doa_engine.spef. They are written from the block's own constraints in two passes, first in the router and then in OpenSTA 3.1.0, so that neither timer reads more slack at a port than those constraints give (run record Constraints of the hand-off views, section Release 1.3).

* Each input delay counts from a reference register on the routed clock tree, named in the file with ``-reference_pin``. The sign-off command's SDC helper chose the register closest to the mean clock arrival: u_core.u_pivots.g_channel[7].mantissa_q[4] for clk (1.42 ps from the mean) and u_reg_frontend.wdata_q[15] for reg_clk (0.47 ps). Both timers time these delays alike.
* Each output delay is a plain delay from the clock edge. Its value takes in the reference register's early arrival at SS for setup and its late arrival at FF for hold, with the credit for the clock path that the register shares with the port's own register, so that setup at SS and hold at FF give the block's own slack.
* The shift view holds the SE pin of every scan flop at 1 instead of scan_en, except the spare flops, whose SE is tied low. A constant on scan_en would reach the SE pins of the clock gates, and OpenSTA then passes no rising edge through the kit's gate. With the gates' SE pins left free, scan_en is timed to the gates against its own port delays.
* The OpenSTA pass times every port of both modes and moves each port where OpenSTA reads more slack than the block's constraints, by that excess rounded up to 0.01 ps. The moved delays stand in a section of their own at the end of each view. The router times two inputs of one gate that share a net as switching together, while OpenSTA times them one at a time, and the two delay calculations also differ by a fraction of a picosecond. On the release 1.5 layout 617 port figures were moved, 303 in the func view and 314 in the shift view. The largest moves are m_axis_tready setup in both modes (9.57 ps) and rst_n setup in the shift view (5.60 ps), and no other figure moved by more than 0.13 ps. The router therefore reads the m_axis_* input setup of the views 9.6 ps below the block's own (75.9 against 85.5 ps in the func mode).

The output values hold only at the corner that each check uses. At FF the clock arrives earlier than at SS, so the outputs of the views read more slack than the block's constraints give for setup at FF and for hold at SS. The excess is roughly the shift of the reference register's arrival between the two corners, about 79 ps for setup and 97 ps for hold on the clk outputs and 46 and 54 ps on the reg_clk outputs of this layout. The inputs give the block's figures at both corners. Output setup at FF and output hold at SS must therefore be taken from the block's own reports, not from the views.

OpenSTA drops a ``set_load`` that is read before the mode's scenes are defined, so a script defines the scenes first. Where a timer and the block's reports disagree, the sign-off command's port timing binds.

Placement
---------

The block is placed in orientation R0 only. The tracks of the pin layers start a quarter pitch from the die's lower left corner (12 nm on M4 and M5, 16 nm on M6 and M7). The die is a whole number of M4 and M5 pitches (48 nm) in both directions, and a whole number and a half of M6 and M7 pitches (64 nm). Mirrored about the x axis, the 116 M4 pins of the west and east edges would therefore lie half a pitch off the SoC's tracks, and mirrored about the y axis, the 53 M5 pins of the south edge would, while the M6 and M7 pins would stay on theirs. A quarter turn is ruled out because ASAP7's layers are unidirectional. With the platform's track offsets, the instance's origin must lie on a multiple of 0.96 um in x and y, so that every pin and the M8 and M9 tracks (80 nm) fall on the SoC's grid.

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
     - 4.140 to 138.396
     - 0.868 to 0.972
   * - east
     - m_axis_*
     - M4, M6
     - 83
     - 53.820 to 138.396
     - 0.980 to 1.076
   * - south
     - clk, reg_clk, rst_n, reg_rst_n, reg_*, irq, scan_in, scan_out, scan_en, test_mode
     - M5, M7
     - 105
     - 15.852 to 163.152
     - 0.388 or more, in eight groups
   * - die
     - VDD, VSS
     - M9
     - 18 VDD, 18 VSS straps
     -
     -

Pins alternate between the two layers of their edge, on the south edge within each group. The span is that of the pin centres, along y on the west and east edges and along x on the south edge.

Power
-----

The block has one supply, VDD, and one ground, VSS. Each is a set of vertical straps on M9, 1.6 um wide at a pitch of 10.8 um, running from y = 2.151 um to 140.709 um for VDD and to 140.409 um for VSS. The 18 VSS straps start at x = 3.36 um and the 18 VDD straps at x = 8.76 um, so the two alternate 5.4 um apart. The SoC's grid joins every strap, from the layer above or by M9 straps that land on the block's own at the same x positions.

The static drop inside the block is held to 3% of the supply on each rail, with 2.0 mW for each 256 x 128 SRAM and 0.8 mW for each 128 x 64 SRAM. That 3% is the block's share. The SoC's grid adds its own drop to it, so the integrator budgets the rest of the SoC's limit above the block's pins.

Clocks
------

clk is the LPDDR5 controller's 1,066 MHz clock (938 ps, 8,533 MT/s over 8), shared with the cube-buffer reader. reg_clk is the 200 MHz register clock and is asynchronous to clk. The only crossing is the register port's handshake, which the block synchronizes itself. Both clock pins are on the south edge.

Port budgets count from the mean arrival of each clock at the block's registers, so the SoC balances its tree to that latency. The models give the earliest and latest arrival as the clock tree paths of each clock pin, and the mean arrivals of the release 1.5 layout are:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - clk
     - 212.70
     - 163.12
     - 136.06
   * - reg_clk
     - 94.71
     - 75.63
     - 64.22

Early and late timing differ in pin capacitance and transition as well as in derate, so at a clock transition of 0 ps the registers' mean early and mean late arrivals of clk at SS are 193.24 ps and 232.16 ps. The port check counts hold from the first and setup from the second.

The six SRAMs have eight clock pins, one on each single-port SRAM and a write and a read clock on each register file. Each pin is driven by a clock gate of its own (ICGx4), placed beside the pin. The gate hangs on a net of the clk tree on the path from the root to the wrapper's read strobe, as high as hold into the macro's inputs at FF needs and the setup of those inputs and of the gate's enable allows. The macro is therefore clocked about as early as the registers that drive it, and hold into its inputs needs few buffers. A gate more than 60 um from its tap's driver takes the clock through a BUFx12f halfway. No port path passes through a macro, so the taps do not change the port timing. The taps of the release 1.5 layout are those of ``reports/sram_clock_taps.txt``, with the level counted up from the leaf of the wrapper's read strobe, and the arrivals are from ``reports/sram_paths.txt``:

.. list-table::
   :header-rows: 1

   * - Clock pin
     - Gate
     - Tap
     - Level
     - Through a BUFx12f
     - Late arrival at FF against its drivers (ps)
   * - u_bin0.u_macro/clk
     - u_bin0.u_macro_gate
     - clknet_3_5_0_clk
     - 2
     - no
     - +14.3
   * - u_bin1.u_macro/clk
     - u_bin1.u_macro_gate
     - clknet_3_5_0_clk
     - 2
     - no
     - +16.4
   * - u_cov.u_macro/wclk
     - u_cov.u_wclk_gate
     - clknet_0_clk
     - 3
     - yes
     - -11.4
   * - u_cov.u_macro/rclk
     - u_cov.u_rclk_gate
     - clknet_leaf_2_clk
     - 1
     - no
     - +37.7
   * - u_dict0.u_macro/clk
     - u_dict0.u_macro_gate
     - clknet_leaf_0_clk
     - 2
     - yes
     - -0.6
   * - u_dict1.u_macro/clk
     - u_dict1.u_macro_gate
     - clknet_leaf_6_clk
     - 1
     - no
     - +17.4
   * - u_fac.u_macro/wclk
     - u_fac.u_wclk_gate
     - clknet_0_clk
     - 3
     - yes
     - -26.6
   * - u_fac.u_macro/rclk
     - u_fac.u_rclk_gate
     - clknet_leaf_2_clk
     - 1
     - yes
     - +33.9

The last column is the pin's late arrival less the earliest early arrival of the registers that drive its inputs. Three gates stay at level 1 (u_cov rclk, u_dict1 and u_fac rclk), because the inputs of their macros already meet hold at FF there through their logic. Of the layout's 2,391 hold buffers, 197 end at SRAM inputs, and ``make sram-report`` fails above 930. These figures rest on the typical-only SRAM views and are estimates.

Resets
------

Each domain has its own active-low reset, rst_n for clk and reg_rst_n for reg_clk. Each is asserted asynchronously at a two-flop synchronizer in its domain and released through it, and two plain flops follow, so every other register sees both edges of its reset on a clock edge. The clk-domain half of the register handshake is reset from reg_rst_n through a third synchronizer in the clk domain, never from rst_n. The registers of a domain take their reset values at the third edge of its clock after the pin falls and run again from the fifth edge after it rises, or the sixth when the rising edge meets the synchronizer's setup window. Each reset must stay low for at least four cycles of its own clock (3.75 ns for rst_n, 20 ns for reg_rst_n).

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - rst_n alone
     - The cell in progress is abandoned, the snapshot buffers empty, s_axis_tready, m_axis_tvalid and irq fall, and every clk-domain register outside the handshake takes its reset value. SRAM contents are kept but the dictionary is marked unloaded. A register request that the core had already taken completes with its own acknowledge and data.
   * - reg_rst_n alone
     - Only the reg_clk front end and the clk-domain half of the handshake reset, and the engine keeps running. A request already taken by the core completes there and its acknowledge is dropped. A request not yet taken is discarded.
   * - both
     - Either order of release is legal and ends in the reset state of both domains.

The two resets need no order. A host that starts register accesses before rst_n is released sees them wait until the core runs, and a DICT access in the core when rst_n is asserted ends with reg_err = 1. The Interface document, section Resets, gives the behaviour in full.

Registers
---------

The register map is that of release 1.2, which added a batch count so that the host can take one interrupt for a batch of cells, with irq_test at IRQ_ENABLE[15] from release 1.4 (section Interrupt line test). Release 1.5 changes no register, port or pin. Against release 1.1 the map differs in three places.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Release 1.1
     - Releases 1.2 to 1.5
   * - 0x0002
     - STATUS
     - sticky bits [11:8]
     - [12] batch_done added, sticky, write 1 to clear
   * - 0x0003
     - IRQ_ENABLE
     - [11:8]
     - [12:8], with [12] the enable of batch_done, and [15] irq_test from release 1.4
   * - 0x0009
     - BATCH
     - not present, access ends with reg_err = 1
     - RW, reset 0x0, [7:0] cells in a batch, 0 turns the count off

The Interface document, section Register port, gives the map in full and the behaviour of the batch count.

Interrupt line test
~~~~~~~~~~~~~~~~~~~

irq_test at IRQ_ENABLE[15] lets the SoC's safety manager test each instance's interrupt line from the engine's irq flop to the interrupt controller without waiting for a cell event. Release 1.4 added it by a metal-only ECO, and release 1.5 holds it in the RTL with no ECO applied. It is written only by a keyed write, a write to IRQ_ENABLE with 0xA5 in bits 31:24, which loads irq_test from bit 15 and leaves the enables. Any other write loads the enables and leaves irq_test, so the host's driver and the safety manager share the register without a read-modify-write. While irq_test is 1, irq is 1.

A periodic test runs as follows:

1. The safety manager masks the engine's interrupt towards the host at the interrupt controller, or tells the host's handler to expect it.
2. It writes 0xA500_8000 to IRQ_ENABLE. irq rises at the end of the clk cycle after the one in which the write is executed, and stays high.
3. It checks that the controller has latched the line, and may read IRQ_ENABLE back, which shows irq_test at bit 15 beside the host's enables.
4. It writes 0xA500_0000. irq falls one cycle after that write is executed, unless a sticky STATUS bit with its enable set holds it high, which the host then takes as a normal interrupt.

irq_test sets no STATUS bit and changes no other register. rst_n clears it, and irq falls with the core reset even while irq_test is 1. A reset of reg_rst_n alone keeps it. The test covers the irq flop, the block's output pin and the SoC's wiring and controller input. It does not cover the sticky bits and enables inside the block, which the interface document specifies and the testbench checks.

Test
----

Scan uses eight chains, scan_in[n] to scan_out[n]. In shift, scan_en and test_mode are 1 and both clocks run at 100 MHz from their own pins, with 5 ns for every scan and functional port. test_mode also drives every internal reset directly from rst_n and reg_rst_n, past the synchronizers, so the tester controls the resets. The synchronizer flops are not on a chain. Within a chain the flops are ordered by clock-tree leaf. Where a chain passes from one leaf to the next, the link is timed at both corners in both modes. Unless it keeps twice the hold margin (20 ps) without one, a lock-up latch clocked from the leaf it leaves passes the bit on at the falling edge, which gives the next leaf half a period of hold whatever the skew between the two. In the release 1.5 layout 847 of the 1,066 changes of leaf keep a latch. The latches are transparent while the clock is low and add no shift cycle, and no chain mixes clocks. Every ASAP7 scan flop has only an inverting output, so a chain of odd length returns the pattern inverted. In the functional mode scan_en and test_mode must be held at 0.

The lengths and latches below are traced in the final DEF of the release 1.5 layout from each scan_in to its scan_out, and the lengths agree with scan_chains.txt, which the flow writes beside the routed design. The spare flops are on no chain.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Lock-up latches
   * - 0
     - clk
     - 2,387
     - 73
   * - 1
     - clk
     - 2,387
     - 130
   * - 2
     - clk
     - 2,388
     - 182
   * - 3
     - clk
     - 2,387
     - 132
   * - 4
     - clk
     - 2,388
     - 132
   * - 5
     - clk
     - 2,387
     - 122
   * - 6
     - clk
     - 2,388
     - 74
   * - 7
     - reg_clk
     - 85
     - 2

Timing
------

Every port is registered at its edge, and no output depends combinationally on an input. The SoC must meet these budgets outside the block, counted from the mean clock arrival at the block's registers, with a minimum of 0 on each, at 28 ps setup and 8 ps hold uncertainty and 5% derate. The model margins are those of the port check on the release 1.5 layout's models, at clock and input transitions of 0 to 40 ps and with each output loaded by 5 fF and its own pin, counted from the registers' mean early and mean late clock arrivals at the same clock transition. The routed margins are the worst slack of each port group on the routed design itself, in the functional mode with its own constraints, derates and uncertainty, propagated clocks and the extracted parasitics. They count from the reference register that the constraints choose on the extracted wires, as sign-off does (u_core.u_pivots.g_channel[7].mantissa_q[4] for clk and u_reg_frontend.wdata_q[15] for reg_clk).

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
     - 31.2
     - 16.9
     - 35.7
     - 18.8
   * - s_axis_tready
     - out
     - clk
     - 610
     - 110.5
     - 38.2
     - 116.1
     - 40.9
   * - m_axis_tready
     - in
     - clk
     - 420
     - 85.8
     - 23.5
     - 85.5
     - 25.1
   * - m_axis_* outputs
     - out
     - clk
     - 420
     - 254.1
     - 25.3
     - 269.0
     - 34.7
   * - irq
     - out
     - clk
     - 375
     - 214.6
     - 87.3
     - 220.5
     - 90.0
   * - reg_req, reg_we, reg_addr, reg_wdata
     - in
     - reg_clk
     - 2,500
     - 2,221.6
     - 13.5
     - 2,226.1
     - 15.9
   * - reg_ack, reg_err, reg_rdata
     - out
     - reg_clk
     - 2,500
     - 2,139.5
     - 93.1
     - 2,146.9
     - 98.2

Every hold margin is smallest in the fast model, that of the register port's inputs at 13.5 ps. Read under the routed run's driving cells (BUFx4 on every input) and reference registers, the models' input margins agree with the routed design to within 1.2 ps, and their output margins are 3.7 to 15.5 ps below it. The routed run takes a clock reconvergence credit for the clock path that an output register shares with the reference register inside the block. No register of the SoC shares that path, so the models' output margins are the ones to plan with. The sign-off command's port timing is the figure that binds.

The models carry the block's derates, 0.95 on early and 1.05 on late delays of cells and nets, in their checks, their clock-to-output arcs and their clock tree paths. The SoC must therefore time the instance without a derate of its own, since a second derate on the instance times it 5% pessimistic. The SoC's own cells and wires outside the block keep their derate.

The block's internal figures are estimates wherever they rest on the typical-only SRAM views. In the flow's own final timing of the release 1.5 layout (``reports/final_slack.txt``), the worst setup slack at SS is +27.2 ps, at u_core.u_bin_power.u_normalizer.out_exponent_n[0]. The worst hold slack at FF is +13.0 ps in both the func and the shift mode, at the scan input of u_core.u_lanes.g_lane[0].u_store.entries_q[785]. Into and out of the SRAMs (``reports/sram_paths.txt``) the worst read setup at SS is +591.6 ps (u_dict1), the worst setup into an SRAM input at SS +88.6 ps (u_cov read address) and the worst input hold at FF +15.7 ps (u_bin0 write data). The accumulator feedback paths do not pass through an SRAM. In the release 1.5 layout each of the 1,176 paths of each of the six accumulator registers (acc_re_q and acc_im_q of three lanes) closes in one cycle at SS with the 5% derate, the worst with 55.8 ps of slack (lane 0, acc_re_q), and no exception touches them (``views/accumulator_paths.txt``).

Spare cells
-----------

The flow places groups of spare cells over the standard-cell rows once the logic has its global placement, so that a later fix can be made in the metal and via layers alone. Every group holds the same 26 LVT cells, and every standard cell lies within 25 um of a complete group, the distance being the Manhattan distance from the cell's centre to the nearest point of the group's bounding box. ``checks/spare_distance.py`` checks that rule, the groups' contents and their ties on a placed DEF, and ``make spare-distance`` runs it on the placed stage. The figure script above also runs it on the final DEF. In the release 1.5 layout the spares are 1.27% of the 71,556 placed standard cells, and every other standard cell lies within 23.0 um of a complete group (13.0 um at the median).

The groups stand on seven lines across the core, 22.7 um apart from the south edge of the core to its north edge. Along a line the groups are 44 um apart, and every other line is shifted by 22 um. A group that would fall on a macro or its keep-out stands at the nearest row instead. This gives 35 groups and 910 spare cells. Each group is a block of 2.70 x 1.08 um in four rows, placed and fixed, and its cells and tie nets are under dont_touch, the flops aside.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Name in group G
     - Inputs tied to
     - In a group
     - In the block
   * - inverter
     - INVx1_ASAP7_75t_L
     - spare_G_inv_0 to _7
     - spare_G_low
     - 8
     - 280
   * - buffer
     - BUFx2_ASAP7_75t_L, BUFx4_ASAP7_75t_L
     - spare_G_buf2_0, spare_G_buf4_0
     - spare_G_low
     - 1, 1
     - 70
   * - NAND
     - NAND2x1_ASAP7_75t_L, NAND3x1_ASAP7_75t_L
     - spare_G_nand2_0, _1, spare_G_nand3_0
     - spare_G_high
     - 2, 1
     - 105
   * - NOR
     - NOR2x1_ASAP7_75t_L, NOR3x1_ASAP7_75t_L
     - spare_G_nor2_0, _1, spare_G_nor3_0
     - spare_G_high
     - 2, 1
     - 105
   * - AOI
     - AOI21x1_ASAP7_75t_L, AOI22x1_ASAP7_75t_L
     - spare_G_aoi21_0, spare_G_aoi22_0, _1
     - spare_G_high
     - 1, 2
     - 105
   * - OAI
     - OAI21x1_ASAP7_75t_L, OAI22x1_ASAP7_75t_L
     - spare_G_oai21_0, spare_G_oai22_0
     - spare_G_high
     - 1, 1
     - 70
   * - XOR
     - XOR2x1_ASAP7_75t_L
     - spare_G_xor2_0
     - spare_G_low
     - 1
     - 35
   * - scan flop
     - SDFHx1_ASAP7_75t_L
     - spare_G_sdf_0, _1
     - spare_G_low (CLK, D, SE, SI)
     - 2
     - 70
   * - tie high, tie low
     - TIEHIx1_ASAP7_75t_L, TIELOx1_ASAP7_75t_L
     - spare_G_tiehi, spare_G_tielo
     - drive spare_G_high and spare_G_low
     - 1, 1
     - 70

Groups are numbered from 0, line by line from the south-west corner. Every output but the tie cells' is open. The spare flops are off the clock tree and on no chain, since their clock is tied low. The spares count among the placed cells and in the utilization, leakage and power of the layout, but not among the synthesized cells.

A metal-only change takes the nearest free spare of each kind that it needs. Each input that the fix uses is cut from spare_G_high or spare_G_low and joined to its new net, and its output is joined to its loads, which leave their old driver. A base cell whose function the fix takes over stays in place with its inputs on a spare tie net and its output open. A spare flop that becomes a register has CLK joined to a leaf net of clk that no clock gate feeds, chosen from the hold at FF and the skew to the registers it exchanges data with, SE to a branch of the scan_en tree, and SI and QN linked into the chain between two flops of that leaf, so that the link needs no lock-up latch. The chain list (scan_chains.txt) gains the flop. Spares keep their names, because a renamed cell counts as one removed and one added. The spare check, the shift view's constraints, the chain check and the additions count tell a used spare from an unused one by its connections: a spare is used when an input is off its group's tie nets or its output drives a load. Only the touched nets and the tie nets that the used spares leave are routed again, by incremental global routing and detailed routing, and every cell, fill included, keeps its master and place. Release 1.4 added irq_test to the release 1.3 layout by such a change (Interrupt line test ECO).
