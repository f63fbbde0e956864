Interrupt line test ECO
=======================

Release 1.4 adds irq_test at IRQ_ENABLE[15] as a metal-only ECO on the release 1.3 layout. Every cell of 1.3 keeps
its master and place, fill included, and the function is built from the 1.3 spare cells and new wiring on M1 to M7.

Function
--------

irq_test resets to 0 with rst_n and is kept through a reset of reg_rst_n alone. A write to IRQ_ENABLE whose bits
31:24 hold the key 0xA5 loads irq_test from bit 15 and leaves the enables [12:8]. Any other write to IRQ_ENABLE loads
the enables as before and leaves irq_test. While irq_test is 1, irq is 1. IRQ_ENABLE reads irq_test back at bit 15.

In the RTL (``rtl/reg_backend.sv`` of the patched copy)::

   irq_key = command_wdata_q[31:24] == 8'hA5
   write to IRQ_ENABLE: irq_key ? irq_test_q <= wdata[15] : irq_enable_q <= wdata[12:8]
   irq <= |(sticky_q & irq_enable_q) | irq_test_q
   IRQ_ENABLE read value = {16'd0, irq_test_q, 2'd0, irq_enable_q, 8'd0}

Plan of the change
------------------

The change is drawn by hand on nets of the 1.3 netlist, from the kinds that the spare groups hold, and is proved
before routing: the 1.3 final netlist with the change applied must equal the synthesized patched RTL. Base nets are
named below by a pin that sits on them in the 1.3 netlist. Register outputs are QN, so a register bit is available
inverted on its QN net and true on the net of an inverter that QN drives.

.. list-table:: Base nets used
   :header-rows: 1

   * - Signal
     - Meaning
     - Net of
   * - rst_inv
     - rst_sync_n inverted
     - ``_086807_/A1`` (irq's data cone)
   * - write_qual
     - write (execute and command_we_q), with rst_sync_n
     - ``_071699_/Y``
   * - addr3, addr3_n
     - command_addr_q equals IRQ_ENABLE, and its inverse
     - ``_093846_/Y``, ``_093847_/Y``
   * - read_n
     - no register read executed (inverse of the read-back qualifier)
     - ``_093939_/Y``
   * - w31, w29, w26, w24, w15
     - command_wdata_q bits, true
     - inverters on the QN of each register
   * - n30, n28, n27, n25
     - command_wdata_q bits, inverted
     - QN of each register
   * - irq_old_n
     - irq's 1.3 next state, inverted
     - ``_086807_/Y`` (OA332)
   * - rdata15_old
     - cross_rdata[15]'s 1.3 next state
     - ``_100970_/Y`` (AO221)

.. list-table:: Cells of the change
   :header-rows: 1

   * - Net
     - Cell
     - Function
   * - key_a
     - NAND3 (w31, w29, w26)
     -
   * - key_b
     - NAND3 (w24, n30, n28)
     -
   * - key_c
     - NAND2 (n27, n25)
     -
   * - key
     - NOR3 (key_a, key_b, key_c)
     - bits 31:24 equal 0xA5
   * - addr3_unkeyed
     - NOR2 (addr3_n, key)
     - replaces addr3 on input A of ``_093913_`` (AND2), whose output is the enables' write select; every load of
       that select and of its inverse lies in the data cones of irq_enable_q[4:0]
   * - keyed_n
     - NAND3 (write_qual, addr3, key)
     - keyed write, inverted
   * - keyed
     - INV (keyed_n)
     -
   * - test
     - INV (irq_test QN)
     - irq_test, true
   * - test_next_n
     - AOI22 (keyed, w15, keyed_n, test)
     - inverse of keyed ? w15 : irq_test
   * - test_d
     - NOR2 (rst_inv, test_next_n)
     - irq_test's data, with the register's own synchronous reset
   * - irq_d
     - OAI21 (rst_inv, irq_test QN, irq_old_n)
     - irq_old or (rst_sync_n and irq_test); replaces ``_086808_/Y`` on irq's D
   * - read_test
     - NOR3 (read_n, addr3_n, irq_test QN)
     - a register read of IRQ_ENABLE with irq_test at 1 (read_n carries the handshake reset)
   * - rdata15_n
     - NOR2 (rdata15_old, read_test)
     -
   * - rdata15_d
     - INV (rdata15_n)
     - replaces ``_100970_/Y`` on cross_rdata[15]'s D
   * - irq_test
     - SDFHx1
     - D = test_d, SE on a scan_en net, SI and QN in the scan chain of its clock leaf, CLK on a leaf of the clk tree

That is 14 combinational spares (NAND3 3, NAND2 1, NOR3 2, NOR2 3, INV 3, AOI22 1, OAI21 1) and one spare SDFHx1.
The 1.3 inverter ``_086808_``, whose function irq_d takes over, stays in place with its input tied low and its output
open. Each used spare leaves its tie net, and each spare input that the change does not use stays on its tie.

Layout
------

The change is written out in ``change.tsv``, one line for each base signal, gate, rewired pin and tied cell of the
tables above. The stages run on ``build/flow/12_final.odb`` after the base flow and write into ``build/eco/flow``.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Work
   * - ``eco-logic``
     - ``logic.tcl``
     - chooses the spares, connects them, ties ``_086808_``, joins the flop to its clock leaf and chain, and writes
       the netlist for the proof, with the flop under the patched register's name and without the scan outputs
   * - ``eco-proof``
     - ``tools/eco_proof.sh``
     - proves that netlist equal to the patched synthesis, ``build/eco/flow/1_synth.v``
   * - ``eco-route``
     - ``route.tcl``, ``compare_def.py``
     - routes the touched nets again and compares the routed DEF with the base's
   * - ``eco-final``
     - ``final.tcl``
     - writes the final database, DEF and netlist, then the base's extraction and final timing reports
   * - ``eco-views``, ``eco-checks``, ``eco-signoff``
     -
     - the hand-off views and the project's checks by the base's rules, and the sign-off configuration
       ``doa_engine_eco``

Each spare is chosen by distance. A cell takes the free spare of its master with the least sum of distances to the
pins that it joins, cells are taken in turn until no choice changes, and two cells of one master then swap spares
where that shortens the sum. A new net joins two spares, so one choice moves the next. A base signal that a buffer
tree repeats is taken from the nearest net of that tree with the same polarity, found by walking up through buffers
and inverters to the tree's root and down again. Each input of a used spare leaves its tie net. ``_086808_`` keeps
its place, its input moves to the nearest group's tie-low net (``spare_12_low``, 15.3 um) and its output net goes.

.. list-table:: Spares used (distance to the farthest pin joined)
   :header-rows: 1

   * - Net
     - Spare
     - Distance
   * - key_a, key_c, key
     - ``spare_11_nand3_0``, ``spare_11_nand2_1``, ``spare_11_nor3_0``
     - 20.9, 4.3, 45.3 um
   * - key_b
     - ``spare_21_nand3_0``
     - 44.7 um
   * - addr3_unkeyed, keyed_n, keyed, test
     - ``spare_12_nor2_1``, ``spare_12_nand3_0``, ``spare_12_inv_0``, ``spare_12_inv_1``
     - 7.9, 5.5, 1.3, 1.2 um
   * - test_next_n, test_d, irq_d, read_test
     - ``spare_12_aoi22_1``, ``spare_12_nor2_0``, ``spare_12_oai21_0``, ``spare_12_nor3_0``
     - 15.4, 1.3, 16.3, 43.4 um
   * - rdata15_n, rdata15_d
     - ``spare_6_nor2_1``, ``spare_6_inv_4``
     - 43.4, 3.2 um
   * - irq_test
     - ``spare_12_sdf_1``
     - 2.1 um

Every group holds one NAND3, and group 11 beside the data registers gives its own to key_a, so key_b takes that of
group 21, which lies near loads of w24, n30 and n28 and 44.7 um from key. The key paths keep over 300 ps of setup.

Clock leaf
~~~~~~~~~~

The flop's clock pin goes to ``clknet_leaf_130_clk``, the leaf of irq. The stage tries the eight nearest leaves of
clk that no clock gate feeds and on which a scan chain passes between two flops, and takes the one with the most hold
at FF into and out of the flop, among those that leave it 100 ps of setup at SS. At FF, irq's clock arrives at 115.2
ps, cross_rdata[15]'s gated answer clock at 120.0 ps, command_wdata_q[31], [24] and [15] at 115.8 to 117.6 ps and
irq_enable_q at 116.8 ps. On this leaf the flop is clocked at 118.0 ps, within 3 ps of every register that it
exchanges data with. The path to irq's data, one OAI21 long, is the one that a later clock would put at risk, and on
irq's own leaf it cannot be. ``clknet_leaf_132_clk`` is nearer (1.8 um) but left the path out of the flop 12 ps less
hold in the trial, and the leaves near 127 ps (249, 250, 247, 251) left about 10 ps less hold into it.

.. list-table:: Leaves tried, before routing (new nets without wires; ps)
   :header-rows: 1

   * - Leaf
     - Arrival at FF
     - Hold in, FF
     - Hold out, FF
     - Setup in, SS
   * - ``clknet_leaf_130_clk`` (chosen)
     - 118.0
     - 43.1
     - 37.9
     - 316.9
   * - ``clknet_leaf_132_clk``
     - 117.8
     - 42.8
     - 26.0
     - 308.4
   * - ``clknet_leaf_129_clk``
     - 120.0
     - 42.6
     - 35.6
     - 319.3
   * - ``clknet_leaf_249_clk``
     - 127.7
     - 32.1
     - 30.6
     - 306.7

The flop joins chain 3 between ``u_core.u_factor.shifted_q[10]`` and ``u_reg_backend.irq_enable_q[3]``, both on
that leaf, so neither link needs a lock-up latch. ``build/eco/flow/scan_chains.txt`` lists it there, and chain 3
grows from 2,352 to 2,353 flops. The scan shift simulation passes through all eight chains.

Routing
~~~~~~~

The proof must pass before anything is routed. The touched nets then lose their wires and are routed again by
incremental global route and detailed route on M2 to M7. The logic stage connects its spares in a session of its
own, so the route stage takes one pin of each touched net off and on again, which marks the net for the
incremental global route. Nothing is placed, so no fill is placed again either. The routed DEF is compared with the
base's (``compare_def.py``). The stage fails if a cell was added, removed, resized or moved, if a shape on V7, M8, V8
or M9 changed, or if the router moved a clock net that the change did not touch, since such a net would have to be
held as special wiring in a session of its own.

The change touches 40 nets: the 15 new ones, 19 base nets that gain or lose a pin (16 taps of base signals, the
scan_en branch, the clock leaf and the scan link) and the 6 tie nets of groups 6, 11, 12 and 21. The inverter's
output net goes. The router moved one net that the change did not touch (``_023409_``) and no clock net but the leaf
that gains the flop, so no net had to be held. No hold repair was needed.

Results
~~~~~~~

Figures of the sign-off configuration ``doa_engine_eco`` on the ECO layout beside those of ``doa_engine`` on the
rebuilt 1.3 layout, in ps, both from the release run of 9bae4a9 (run record Release 1.4). The 1.3 irq figure given
here before that run, +355.1, came from a development run; the release runs of the base read +353.6.

.. list-table::
   :header-rows: 1

   * - Check
     - 1.3
     - ECO
   * - setup, func, SS
     - +20.0
     - +21.0
   * - setup, shift, SS
     - +736.0
     - +736.0
   * - hold, func, FF
     - +10.7
     - +10.7
   * - hold, shift, FF
     - +10.7
     - +10.7
   * - hold, func and shift, SS
     - +27.9
     - +27.9
   * - irq output setup, SS
     - +353.6
     - +350.4
   * - irq_test into its D, hold at FF
     -
     - +47.7
   * - irq_test to irq's D, hold at FF
     -
     - +41.3
   * - scan links into and out of irq_test, hold at FF
     -
     - +22.8, +26.5

The frozen check passes all 11 items (ports, pins, pin order, outline, base layers, clock tree with the flop as its
one exception, and V7, M8, V8 and M9) with 0 cells added, removed, moved or resized and 42 nets rerouted. The
equivalence check and the RTL check pass. The proof took 23 s and compared all 34,774 points.
The project's equivalence check against the patched RTL (``make eco-equiv``) runs on a copy of the final netlist
with ``spare_12_sdf_1`` under the patched register's name, because under the spare's name the register matching
that the synthesis guides found no relation and gave no answer. With test_d on a NAND2
(``tests/cases/eco/irq_test_wrong_gate.sed``, ``make eco-proof-fails``) it fails on irq. The ECO's LEF abstract is
byte for byte the 1.3 one (sha256 8e9aff2e...7606), and the views' LEF read-back, port models and view timing in
both timers pass. The accumulator report keeps every lane, bit and path, with lane 0's acc_re_q at +146.2 ps
against +146.1.
