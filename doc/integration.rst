Integration
===========

doa_engine is delivered as a hard macro for the radar subsystem, which places two copies, one for each receive cluster. Each copy is timed, powered and tested as described below.

Hand-off views
--------------

``make views`` builds every view from the committed sources into build/flow/views/.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Use
   * - GDS
     - doa_engine.gds
     - layout, standard cells as instances of the kit's cells, SRAMs as abstract placeholders
   * - LEF abstract
     - doa_engine.lef
     - placement and routing of the SoC
   * - Liberty
     - doa_engine_slow.lib, doa_engine_typical.lib, doa_engine_fast.lib
     - timing of the macro at its ports, each corner written in a session of its own
   * - netlist
     - doa_engine.v
     - final netlist with scan and the clock tree
   * - parasitics
     - doa_engine.spef
     - flat timing of the SoC with the block's own wires
   * - constraints
     - doa_engine_func.sdc, doa_engine_shift.sdc
     - the block's own constraints by mode

The SRAM Liberty views exist only at the typical corner, so every timing figure through an SRAM is an estimate, and the block's Liberty inherits that.

Clocks and resets
-----------------

clk must come from the LPDDR5 controller's 1,066 MHz clock, shared with the cube-buffer reader, and reg_clk from the 200 MHz register clock. The two are asynchronous to each other. Port budgets count from the mean clock arrival at the block's port registers, so the SoC balances its tree to the clock latency that the Liberty view gives at the clk and reg_clk pins.

rst_n and reg_rst_n may be asserted at any time and must stay low for at least four cycles of their own clock (20 ns for reg_rst_n). Either may be released first.

Ports and budgets
-----------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Budget outside the block
   * - west
     - s_axis_*
     - 610 ps in and out, on clk
   * - east
     - m_axis_*
     - 420 ps in and out, on clk
   * - south
     - reg_*
     - 2.5 ns in and out, on reg_clk
   * - south
     - irq
     - 375 ps out, on clk
   * - south
     - scan_in, scan_out
     - 5 ns in shift, at 100 MHz

Every port is registered at its edge, and no output depends combinationally on an input. The west pins lie on M4 and M6, the east pins on M4 and M6, and the south pins on M5 and M7. Signals use M1 to M7, so the SoC may route over the block on M8 and M9 only where it leaves the block's supply straps alone.

Power
-----

The block has one supply, VDD, and one ground, VSS, both as straps on M9 that the SoC's grid joins from above. The static drop inside the block is held to 3% of the supply with 2.0 mW for each 256 x 128 SRAM and 0.8 mW for each 128 x 64 SRAM. The SoC's own grid adds its drop to the block's, so the SoC must budget its share of the total above the block's figure.

Test
----

Scan uses eight chains, scan_in[n] to scan_out[n]. In shift, scan_en and test_mode are 1 and both clocks run at 10 ns from their own ports. Chain 7 holds the reg_clk domain and chains 0 to 6 the clk domain, so no chain crosses between clocks. Every scan flop has only an inverting output, so the chains invert from stage to stage. test_mode also drives the internal resets directly from rst_n and reg_rst_n. The chain lengths are in build/flow/scan_chains.txt after the flow has run.
