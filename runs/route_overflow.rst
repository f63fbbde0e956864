Global route overflow at the dictionary reader
==============================================

The release 1.0 layout reached detailed routing with 14 gcell edges over the global router's adjusted capacity. The
first routes overflowed by 3,945 tracks on 2,116 edges, and the router's repair passes brought that down to 14, where
it stops, because each of these edges still had a free track. Detailed routing then finished clean, but it should
start with no overflow at all. Every overflowed edge was horizontal (6 on M4 and 8 on M6), in x 55.9 to 78.1 um and
y 63.8 to 78.1 um, south-east of the pin edge of u_dict0:

.. code-block:: text

    [INFO GRT-9010] 14 gcell edges exceed the adjusted capacity by 14 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (74.1, 69.5) (76.4, 71.8) um: 101% of what detailed routing can fill

Cause
-----

The heat map of the tree-repaired layout (openroad, ``read_def`` and ``save_image`` with the routing congestion
layer) has one hot spot on the die, centred near (74, 72) um. The cells there are the dictionary reader and the
quotient store: the read registers of both banks (``u_dict0.rdata`` and ``u_dict1.rdata``), the reader's holding
registers and lane operand registers (``u_core.u_reader``), and the 512 flops of ``u_core.quotients_q`` with their two
16 to 1 read multiplexers. The placement put the reader about 30 um east of u_dict0 and pulled the read registers of u_dict1
83 um away from their bank, so both banks' read data and the reader's crossbar to the lanes meet at one spot. Of the
572 horizontal routes that cross x = 75 um between y 63 and 78 um, 70% belong to the dictionary reads (the banks'
read data, the read and holding registers and the crossbar into the lanes' operands), 10% to other lane operands, 9%
to the quotient store and 2% to the clock tree. M4 carried 232 to 245 routes across each gcell column of
x 73.5 to 77 um in that band, against 234 of its 312 tracks left after the quarter held back.

The cell density there is 0.63 on average in 5 um bins (0.40 to 0.87), against 0.57 over the die, and other areas
are denser. The global placement was timing-driven only. Its own routing estimate put the worst 1% of gcells at 0.957
of capacity, and the clock tree, the hold buffers, the lock-up latches and later repairs are added only after it. The
layer adjustment is not the cause: with 0.20 to 0.30 on every layer, or 0.15 and 0.20 on M4 to M7 alone, the first
routes still overflowed on 5 to 29 edges, and the tightest area stayed at 101 to 104% of what detailed routing can
fill.

Every one of the 14 edges lies on or next to a column of M5 power straps. Under each strap, a stack of vias joins
every M2 rail to M5 and leaves M4 pads in the column. Where an M5 strap crosses an M8 strap, a stack of six rows of
cuts from M5 to M8 leaves M6 and M7 pads 444 nm long, which close seven of the nine M6 tracks of their gcell. Over
the SRAMs, whose grid has M5 straps at a 2.16 um pitch, these stacks close most of M6 along each M8 strap. Once the
hot spot was spread (below), the one to five overflows that were left sat on these crossings or over the register
files, where M6 is the only horizontal layer.

Fix
---

The global placement is now routability-driven (``flow/global_place.tcl``), aimed at 0.8 of the router's capacity
(``PLACE_ROUTE_TARGET`` in ``flow/config.mk``). At the default aim of 1.0 the placer changed nothing, because its
estimate was already below it. The aim leaves room for what comes after placement: the tightest area at global
routing came out 3 to 14% above the placer's final estimate in these runs. Aims of 0.6 to 0.8 all cleared the hot
spot, and 0.8 is the least spreading that gave no overflow with every seed tried.

The stacks from M5 to M8 now have two rows of cuts instead of six, in the core grid and in the SRAM grid
(``flow/pdn.tcl``). Their M6 and M7 pads are 132 nm long and leave about six of the nine M6 tracks free. The
six-row limit came from the deck's 640 nm width limit on these pads, which two rows meet more easily.

Both parts are needed. Placement alone, at aims of 0.6 to 0.8, left one to three overflows on these crossings in
four of eight runs, and the shorter stacks alone left the hot spot above 100% of what detailed routing can fill. Both
carry over to a smaller netlist on a smaller die, since the aim is a share of the router's capacity and the stacks
are a rule of the grid, not of this outline.

Runs
----

All runs are the 1.0 netlist from the floorplan (or from global placement, for the placement rows) to global
routing, four threads. Overflow is the count of edges over the adjusted capacity after the router's repair passes,
first on the full route and then after the timing repair at the end of the stage, which is what detailed routing
receives. Slacks are the stage's own report on the global routes (func mode, setup at SS, hold at FF).

.. list-table::
   :header-rows: 1

   * - Placement
     - M5 to M8 stacks
     - Overflow, first / final
     - Tightest area at global routing
     - Setup / hold at global routing (ps)
   * - timing-driven (release)
     - 6 rows
     - 14 / 14
     - 101%
     - +16.7 / +10.0
   * - routability-driven, aim 1.0
     - 6 rows
     - 14 / 14, placement unchanged
     - 101%
     - +16.7 / +10.0
   * - routability-driven, aim 0.9
     - 6 rows
     - 20 / 12
     - 99%
     - +21.7 / +10.7
   * - routability-driven, aim 0.8
     - 6 rows
     - 4 / 3
     - 91%
     - +16.8 / +10.3
   * - SRAM read registers held within 8 um of their macros' pins
     - 6 rows
     - 12 / 12, on u_cov and u_fac
     - 92%
     - +22.2 / +10.5
   * - timing-driven
     - 2 rows
     - 7 / 2
     - 105%
     - +16.9 / +10.1
   * - routability-driven, aim 0.8 (this fix)
     - 2 rows
     - 0 / 0
     - 92%
     - +20.9 / +10.1

The placer's seed moves the result by a few edges, so the fix was run with five seeds
(``global_placement -random_seed``), against the release settings and the placement change alone:

.. list-table::
   :header-rows: 1

   * - Seed
     - Release settings
     - Aim 0.6, 6-row stacks
     - Aim 0.8, 2-row stacks
   * - 1 (the flow's)
     - 14
     - 0
     - 0
   * - 2
     - 16
     - 0
     - 0
   * - 3
     - 2
     - 0
     - 0
   * - 4
     - 3
     - 1
     - 0
   * - 5
     - 2
     - 3
     - 0

Holding each SRAM's read registers at its pins, as the architecture plan places them, moved the reader to the middle
of the die under u_cov and u_fac. The dictionary write bus from the staging register to both banks then crossed over
the two register files, whose area carries horizontal routes on M6 alone, and the overflow moved there. That change
was not kept. The read registers of u_dict1 still sit far from their bank (see below).

Final layout
------------

The flow from the floorplan to the final stage took 265 s on four threads in ``build/flow``. Timing is the flow's
final report on the extracted routes (func mode; the shift mode has the same hold slack).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - This fix
   * - Overflow at global routing, first / final
     - 14 / 14
     - 0 / 0
   * - Tightest area at global routing
     - 101%
     - 92%
   * - Router DRC after detailed routing and after the hold repair
     - 0 / 0
     - 0 / 0
   * - Setup at SS, clk (ps)
     - +30.5
     - +34.2
   * - Hold at FF, clk / reg_clk (ps)
     - +12.8 / +13.4
     - +12.7 / +15.1
   * - Wire length at global routing (um)
     - 675,978
     - 690,711
   * - Placed standard cells
     - 76,247
     - 76,900
   * - Cell and macro area (um2)
     - 16,924
     - 16,974

The spread placement needs more of the tree and of the hold repair: 648 clock buffers against 472, and 2,467 hold
buffers against 2,182, most of the new ones at SRAM inputs (``runs/flow_additions.rst``). With the lock-up latch rule
of that record as well, the flow again reached detailed routing with no overflow (tightest area 92%), and ended at
+36.8 ps of setup and +12.8 ps of hold. The early sign-off on its stitched DEF passed.

Open
----

The kit's DRC deck and the sign-off drop check were not run on the shorter stacks, and the next full sign-off
decides both. Two rows of cuts give each stack three times the resistance of six. OpenROAD's own drop analysis
(``analyze_power_grid`` on the final DEF, default switching activity at 239 mW, sources at bump sites) gave a worst
drop of 11.8% against 9.7% on VDD and 10.4% against 8.2% on VSS, a rise by about a quarter. Scaled to the sign-off
figures of 1.06% and 1.17% at the workload's 57 mW, that is about 1.3% and 1.5%, against the limit of 3%. The
router's own DRC of the routed layout is clean. Sign-off timing and the hand-off views were not run. The final
netlist was proven equal to the RTL only on the layout with the latch rule (``runs/flow_additions.rst``).

The read registers of u_dict1 are placed 80 um or more from their bank, although the statement of work asks that the
dictionary reads be registered at the macros. Timing meets as it is, and fencing them at the pins made the routing
worse (table above), so this was left for the floorplan.
