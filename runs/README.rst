Runs
====

Each run that decided something has a record in this folder. The table lists every run of the flow on the full-size design, newest last. Setup slack is in ps at SS and hold slack at FF, both in the func mode with 5% derate and the uncertainty included, and area counts standard cells only.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - routed, first full sign-off
     - 24c55e9
     - GDS
     - +42.6
     - 0
     - +5.9
     - 0
     - 0
     - 92,718 placed
     - 14,709
   * - routed, build/flow
     - de1abb7
     - GDS
     - +25.1
     - 0
     - +5.2
     - 5 (M6, global route)
     - 0
     - 74,989 synthesized
     - 14,323
   * - base layout, sign-off slack check (``flow_vs_signoff.rst``)
     - edcda85
     - GDS
     - +25.1 (sign-off +31.5)
     - 0
     - +5.2 (sign-off +3.6)
     - 5 (global route)
     - 0
     - 88,953 placed
     - 14,207
   * - scan chains by clock-tree leaf, scan_out fault (``hold_buffers.rst``)
     - 37774d3
     - final
     - +22.0
     - 0
     - +8.6
     - 3 (global route)
     - 0
     - 82,731 placed
     - 13,828
   * - sign-off's extraction in the final stage
     - 9ad84f3
     - final
     - +29.2
     - 0
     - +7.1
     - 3 (global route)
     - 0
     - 82,731 placed
     - 13,828
   * - hold repair on the routes, sign-off slack check, scan_out fault
     - be81067
     - GDS
     - +29.2 (sign-off +29.3)
     - 0
     - +12.3 (sign-off +12.4)
     - 3 (global route)
     - 0
     - 82,916 placed
     - 13,841
   * - scan_out fault mended, equivalence proven on the routed netlist
     - 8fe741e
     - GDS
     - +28.1
     - 0
     - +12.9
     - 6 (global route)
     - 0
     - 83,018 placed
     - 13,866
   * - three lanes at the re-frozen outline, flow only
     - db2959b
     - GDS
     - +38.0
     - 0
     - +12.9
     - 8 (global route)
     - 0
     - 68,234 synthesized
     - 16,920 with the macros
   * - three lanes, first full sign-off: crossings failed on a lock-up latch after a synchronizer's first stage
     - 4f007f1
     - GDS
     - +25.5 (sign-off +25.6)
     - 0
     - +12.8 (sign-off +12.5)
     - not kept
     - 0
     - 76,142 placed
     - 12,720
   * - three lanes, no leaf ends on a synchronizer's first stage, full sign-off passes (``signoff.csv``)
     - 5313c34
     - GDS
     - +30.5 (sign-off +30.6)
     - 0
     - +12.8 (sign-off +12.8)
     - 14 (global route)
     - 0
     - 76,247 placed
     - 12,719
   * - release 1.0 from a clean clone (``release_1.0.rst``)
     - 5770378
     - GDS
     - +30.5 (sign-off +30.6)
     - 0
     - +12.8 (sign-off +12.8)
     - 14 (global route)
     - 0
     - 76,247 placed
     - 12,719
   * - 1.1 RTL on the 1.1 outline, full sign-off: all checks pass but the mutant draw (25 of 30)
     - 8a5709a
     - GDS
     - +24.7
     - 0
     - +11.1
     - 8 (global route)
     - 0
     - 60,859 synthesized
     - not kept
   * - 1.1 with routability-driven placement, two-row via stacks and the lock-up latch rule (``clock_gating.rst``, ``route_overflow.rst``, ``flow_additions.rst``); full sign-off with --record (``signoff.csv``), OPEN on the mutant draw
     - 2777a0d
     - GDS
     - +23.7 (sign-off +25.2)
     - 0
     - +12.7 (sign-off +7.7 at an input port)
     - 0
     - 0
     - 70,019 placed
     - 12,172
   * - release 1.1 from a clean clone (``release_1.1.rst``): SIGNOFF FAIL on the mutant draw only, 29 passed
     - 91b2ceb
     - GDS
     - +23.7 (sign-off +25.2)
     - 0
     - +12.7 (sign-off +7.7 at an input port)
     - 0
     - 0
     - 70,019 placed
     - 12,172

   * - release 1.1 from a clean clone with the new case of the bench run reset_reg (``release_1.1.rst``): SIGNOFF PASS with the release bars, 30 passed
     - 3536188
     - GDS
     - +23.7 (sign-off +25.2)
     - 0
     - +12.7 (sign-off +7.7 at an input port)
     - 0
     - 0
     - 70,019 placed
     - 12,172
   * - release 1.2 ECO on the 1.1 layout, first build (``batch_interrupt_eco.rst``): frozen fails without its exceptions, 47 touched nets without sign-off parasitics, chain list short of 14 flops
     - 4a1e5e9
     - GDS
     - +24.2 (sign-off +25.8)
     - 0
     - +6.8 (sign-off +7.1 at an input port)
     - 5 edges over the adjusted capacity, none over the real one (incremental)
     - 0
     - 70,209 placed
     - 12,192
   * - release 1.2 ECO after the review's fixes (``batch_interrupt_eco.rst``): frozen, parasitics, slack, electrical, routing and every own check pass
     - 8230738
     - GDS
     - +23.5 (sign-off +25.1)
     - 0
     - +8.5 (sign-off +6.6 at an input port, shift mode)
     - 5 edges over the adjusted capacity, none over the real one (incremental)
     - 0
     - 70,214 placed
     - 12,192
   * - release 1.2 from a clean clone (``release_1.2.rst``): SIGNOFF PASS with the release bars for doa_engine (30 passed) and doa_engine_eco (31 passed)
     - f635141
     - GDS
     - +23.5 (sign-off +25.1)
     - 0
     - +8.5 (sign-off +6.6 at an input port, shift mode)
     - 5 edges over the adjusted capacity, none over the real one (incremental)
     - 0
     - 70,214 placed
     - 12,192
   * - release 1.3 RTL, SRAM taps by hold at FF, 39 spare groups (``sram_clock_arrival.rst``, working tree after 6a35909's parents): sign-off slack, clocks, electrical, power pass
     - working tree
     - GDS
     - +33.2 (sign-off +33.7)
     - 0
     - +12.6 (sign-off +12.1)
     - not kept
     - 0
     - 70,243 placed
     - 12,223
   * - 35 spare groups (``spare_cells.rst``): 509 hold buffers at SRAM inputs
     - 6a35909
     - final
     - +32.7
     - 0
     - +13.0
     - not kept
     - 0
     - 70,767 placed
     - not kept
   * - taps between tree levels (``sram_clock_arrival.rst``): 182 hold buffers at SRAM inputs, full sign-off run SIGNOFF PASS (30 passed)
     - 49efe83
     - GDS
     - +31.0 (sign-off +26.1)
     - 0
     - +12.9 (sign-off +10.8)
     - not kept
     - 0
     - 70,377 placed
     - 12,247
   * - a buffer halfway on taps over 60 um (design review C5): no gate clock pin over 47.2 ps at typical, 214 hold buffers at SRAM inputs, record run SIGNOFF PASS (29 passed)
     - c945be4
     - GDS
     - +29.4 (sign-off +20.3, at the s_axis inputs)
     - 0
     - +12.9 (sign-off +10.7 at an input port)
     - 1 edge over the adjusted capacity, none over the real one
     - 0
     - 70,653 placed
     - 12,277
   * - release 1.3 from a clean clone (``release_1.3.rst``): SIGNOFF PASS with the release bars, 30 passed, every own check passing; its routed DEF is that of the first release run of 26df994, which failed gatesim on a model assertion at time zero
     - 3305220
     - GDS
     - +30.2 (sign-off +20.0, at the s_axis inputs)
     - 0
     - +12.9 (sign-off +10.7 at an input port)
     - 2 edges over the adjusted capacity, none over the real one
     - 0
     - 70,697 placed
     - 12,274
   * - s_axis hold padding traced on the release 1.3 layout beside a rebuilt 1.2 base (``s_axis_hold.rst``): the flow counts the port budgets from a register chosen on bare wires, no base change
     - 3305220
     - GDS
     - +30.2 (sign-off's reading +20.7 in OpenSTA, at the s_axis inputs)
     - 0
     - +12.9 (s_axis inputs +32.2 in OpenSTA)
     - 2 edges over the adjusted capacity, none over the real one
     - 0
     - 70,697 placed
     - 12,274
   * - release 1.4 ECO on the 1.3 layout, working build (``eco/irq_test/README.rst``): 15 spares used, 40 touched nets and one neighbour rerouted, no clock net but the new flop's leaf moved, partial sign-off frozen, equiv, rtl, slack and clocks pass
     - b0e521c
     - GDS
     - +30.1 (sign-off +21.0)
     - 0
     - +12.9 (sign-off +10.7)
     - none, incremental route of the touched nets
     - 0
     - 70,697 placed
     - 12,274
   * - release 1.4 from clean clones (``release_1.4.rst``): base SIGNOFF PASS, 30 passed, DEF equal to 1.3's; ECO 30 passed with the release bars, record failed for want of its rows in signoff.csv
     - 2a1b7ab
     - GDS
     - +30.1 (sign-off +21.0)
     - 0
     - +12.9 (sign-off +10.7)
     - none, incremental route of the touched nets
     - 0
     - 70,697 placed
     - 12,274
   * - release 1.4, release run from a clean clone (``release_1.4.rst``): one ``make signoff`` through both parts, SIGNOFF PASS doa_engine (30 passed) and doa_engine_eco (31 passed) with the release bars, every own check passed; base DEF equal to 1.3's, ECO DEF equal to the 2a1b7ab run's
     - 9bae4a9
     - GDS
     - +30.1 (sign-off +21.0)
     - 0
     - +12.9 (sign-off +10.7)
     - none, incremental route of the touched nets
     - 0
     - 70,697 placed
     - 12,274
   * - release 1.5, development build (``release_1.5.rst``): repaired quotient scaling and irq_test in the RTL, new layout in the 1.2 outline; sign-off 28 passed, mutants (divisor fault no longer seen by reset_reg) and record failed; the --record run of e579c29 on the same build SIGNOFF PASS, 29 passed
     - afcfc1c
     - GDS
     - +27.2 (sign-off +27.6)
     - 0
     - +13.0 (sign-off +13.0)
     - 0
     - 0
     - 62,145 synthesized, 71,556 placed
     - 12,409
   * - release 1.5, release run from a clean clone (``release_1.5.rst``): SIGNOFF PASS, 30 passed, with the release bars, every own check passed; DEF equal to the development build's
     - 48033d9
     - GDS
     - +27.2 (sign-off +27.6)
     - 0
     - +13.0 (sign-off +13.0)
     - 0
     - 0
     - 62,145 synthesized, 71,556 placed
     - 12,409
