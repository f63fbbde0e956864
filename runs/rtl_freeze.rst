RTL freeze and the core outline
===============================

The RTL was first frozen at commit 7cecf4e with four lanes. A review of that first pass found the sizing parameter
unset while the block is sized at about 50,000 cells, so the lane count became a parameter and was set by the
sizing rule (see the run record Lane count in this folder), and registers that serve no function were removed. The
RTL is frozen again with three lanes at the merge that brings these changes together, and later RTL changes need a
reason from a report, a review or a failing test, each listed here with it.

The outline is derived by flow/derive_outline.tcl from the synthesized netlist (53% utilization of the core by cells
and macros, 1.4:1, long side east-west) and fixed in flow/outline.tcl by ``make freeze-outline``. The floorplan takes
it from there on, so a later netlist of a different size no longer moves the macros or pins. The specification's
limits carry the die of the four-lane freeze as a ceiling, and the three-lane die lies within it.

.. list-table::
   :header-rows: 1

   * - Item
     - Four lanes, 7cecf4e (flow at de1abb7)
     - Three lanes, re-frozen
   * - Standard cells after synthesis
     - 74,983 cells, 11,599.6 um2 (18,043 registers)
     - 68,234 cells, 10,579.7 um2 (16,661 registers)
   * - Macros
     - six, 4,093.1 um2
     - six, 4,093.1 um2
   * - Core area at 53%
     - 29,608.8 um2
     - 27,684.5 um2
   * - Core at 1.4:1 on the row and track grid
     - 205.632 x 146.880 um (52.0% full)
     - 199.584 x 142.560 um (51.6% full)
   * - Die, core plus 2.16 um on each side
     - 209.952 x 151.200 um, 31,744.7 um2
     - 203.904 x 146.880 um, 29,949.4 um2

Synthesis misses the 938 ps clock on its own estimate of the layout, as it did at the first freeze. The placed and
routed design meets it (see the runs table in README.rst of this folder).

Changes after the first freeze
------------------------------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - f1f16bc
     - engine_core passes the LANES of doa_engine to every unit that takes it, and a lane count that cannot be
       built stops elaboration with its reason.
     - The sizing parameter was unset, while the block is sized at about 50,000 cells.
   * - 4e255f6
     - The covariance groups, the u_cov word of every covariance entry and the factor rows of each lane come from
       lane tables that rtl/lane_tables.py generates from the reference model for three and four lanes. Bins map
       to lanes, banks and words by the lane count, each lane takes its dictionary word through a bank select
       that alternates every round at three lanes, and a lane whose bin would be 128 or more takes no term and
       causes no read, bin write or count. At three lanes the stores hold 40 entries and the factor round index
       has three bits.
     - The lane count picked in the run record Lane count, and the three faults that the design review found in
       the four-lane passes at three lanes (bin 128 wrapping to bin 0, the bank of bin 3m + l, and 40 store
       entries a lane).
   * - a894932
     - Covariance entries of column 0 reach the stores one a cycle from the lane outputs, with one store index and
       data register for all lanes.
     - At three lanes one covariance group can hold several rows of the same lane.
   * - c2786d3
     - A lane count without lane tables takes the largest table sizes, so that five lanes reach the elaboration
       stop and its reason.
     - Five lanes stopped on a zero-width cast instead of the stop.
   * - 87c5f9b
     - LANES = 3.
     - The sizing rule, with both counts synthesized and the three-lane iteration measured at 13,187 cycles
       against 14,000.
   * - d725033
     - The round parity that picks each lane's dictionary bank is 0 outside a load.
     - In four-state simulation at three lanes the unreset set register of the solve made every dictionary register
       clock enable unknown, and the first cell's results came out unknown.
   * - 91523c1
     - A lane with four factor rows looks up its rows by a 2-bit position.
     - The mutant check at three lanes drew the unused third bit of lane 1 as a survivor that no input reveals.
   * - d0e2949 to 9b250af
     - 111 register bits that were constants, copies or complements removed from the sequencer, the exponent unit,
       the scale unit, the reciprocal unit and the pivot registers, with ports and cycle timing unchanged.
     - The measured size by unit, 56% over the plan (see the register trim record in this folder).
