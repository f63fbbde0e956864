RTL freeze and the core outline
===============================

The RTL is frozen at commit 7cecf4e. Later RTL changes need a reason from a report, a review or a failing test, and
each is listed here with it.

The outline was derived by flow/derive_outline.tcl from the synthesized netlist of that RTL (flow run at commit
de1abb7, build/flow/1_synth.v) and fixed in flow/outline.tcl by ``make freeze-outline``. The floorplan takes it from
there on, so a later netlist of a different size no longer moves the macros or pins.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Standard cells after synthesis
     - 74,983 cells, 11,599.6 um2 (18,043 registers)
   * - Macros
     - six, 4,093.1 um2
   * - Core area at 53%
     - 29,608.8 um2
   * - Core at 1.4:1, long side east-west
     - 205.632 x 146.880 um on the row and track grid (52.0% full)
   * - Die
     - core plus 2.16 um on each side, 209.952 x 151.200 um

Synthesis reported the 938 ps clock missed by 15 ps on its own estimate of the layout. The placed and routed design
meets it (see the table in README.rst of this folder).

The cell count is 1.5 times the 50,000 of the plan. The lane array was built with four lanes, because four lanes
give 9,942 cycles an iteration at the ports (39,768 lane-cycles against the goal of 42,000). Three lanes would meet
the per-phase schedule (13,205 cycles against 14,000) and save about a tenth of the cells, but the lane count is
fixed in the RTL rather than a parameter, so the RTL stays at four lanes and the size stays open.

Changes after the freeze
------------------------

.. list-table::
   :header-rows: 1

   * - d0e2949 to 9b250af
     - 111 register bits that were constants, copies or complements removed from the sequencer, the exponent unit,
       the scale unit, the reciprocal unit and the pivot registers, with ports and cycle timing unchanged.
     - The measured size by unit, 56% over the plan (see the register trim record in this folder).
