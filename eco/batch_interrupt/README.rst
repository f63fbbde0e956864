Batch interrupt ECO
===================

Release 1.2 adds the batch count to the register back end of release 1.1 (BATCH at 0x0009, STATUS.batch_done and
IRQ_ENABLE[12], given in the interface document, Registers). The 1.1 RTL, constraints and flow scripts stay as they
are, so make rebuilds the 1.1 routed database, and the change reaches the layout as an ECO on that database.

Sources
-------

``batch_interrupt.patch`` holds the RTL change (``rtl/reg_backend.sv``) and the test changes (the batch tests in
``tb/batch_checks.svh``, called from the sign-off bench's runs, and the 1.2 register map in the bench and the shell
unit bench). ``tests.rst`` lists the tests, and ``faults/`` holds the fault that the ECO's sign-off plants. ``make eco-src`` copies
the project's sources into ``build/eco/src``, applies the patch there and writes ``build/eco/design.json`` with the
copy's paths. The base's planted faults are rewritten to the copy's paths in ``build/eco/faults``.

Logic
-----

The patched RTL is synthesized by the base's rule and script (``make eco-synth``, into ``build/eco/flow``). Since the
synthesis is flat, its netlist differs from the base's everywhere in structure, so the ECO takes from it only what
the change needs:

1. The equivalence checker compares the patched netlist with the base's, register by register, and names the new
   registers and the registers whose next state differs.
2. ``delta.py`` adds every register whose cone reaches a new register, and takes the cones of all of them from the
   patched netlist, back to registers, macros, clock gates, reset bypasses and ports. Cone cells and nets get the
   prefix ``eco_``, and the cone's leaves are named by the base's driving pin.
3. The base netlist with this delta applied has to be proved equal to the patched netlist, register by register. A
   register that still differs joins the list, for at most three rounds.

``make eco-delta`` runs these steps. Its summary gives the new registers, the registers that take new data, the
cells added and the base cells that lose every load.

Layout
------

The stages run on ``build/flow/12_final.odb`` and write into ``build/eco/flow``:

``eco_route`` (``logic.tcl``)
    takes the fill out and locks every base cell, applies the delta, removes the base cells that the replaced data
    cones leave without a load, places each new cell at the mean of the pins it connects to and legalizes it in the
    gaps, gives a buffer of their own to the new loads of a base net that gains three or more, joins each new
    register's clock to the nearest leaf of the clk tree that no clock gate feeds and a scan chain passes (at most
    four new sinks on one leaf), stitches the new registers of a leaf into their chain just before the first flop of
    that leaf, and routes the touched nets again (incremental global route, then detailed route). The new registers
    take the place of the leaf's first flop in the chain, so the link into the leaf keeps its lock-up latch, or,
    where the base has none, the same two leaves and the hold that let the base leave it out.
``eco_repair`` (``repair.tcl``)
    reads the extracted routes, reads the constraints again on them as sign-off does, and repairs setup below 5 ps
    and hold below 5 ps with new cells in the gaps and the base locked, then routes what it touched.
``final``
    places the fill again and extracts the final parasitics, by the base's scripts.

``make eco`` then writes the GDS and the hand-off views of the ECO layout, ``make eco-checks`` runs the project's own
checks on it, and ``make eco-signoff`` runs the sign-off configuration ``doa_engine_eco`` and those checks.
