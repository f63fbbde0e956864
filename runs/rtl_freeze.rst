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

   * - Commit
     - Change
     - Reason
   * - f1f16bc
     - engine_core passes the LANES of doa_engine to every unit that takes it, and stops elaboration for any lane
       count other than four with the reason, because its passes and core_tables map onto four lanes. The netlist
       at four lanes is unchanged (74,983 cells, 18,043 registers, 11,599.6 um2).
     - A review of the first pass found the sizing parameter unset, while the block is sized at about 50,000 cells.
       The run record Lane count picks three lanes on an estimate, which the RTL cannot build yet.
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
       data register for all lanes. At four lanes the netlist has 75,480 cells and 18,058 registers.
     - At three lanes one covariance group can hold several rows of the same lane, and the entries held in
       registers cost 128 registers at four lanes.
   * - c2786d3
     - A lane count without lane tables takes the largest table sizes, so that five lanes reach the elaboration
       stop and its reason.
     - Five lanes stopped on a zero-width cast instead of the stop.
   * - 87c5f9b
     - LANES = 3. The netlist has 68,674 cells, 16,772 registers and 10,638.5 um2 of standard cells.
     - The sizing rule, with both counts synthesized and the three-lane iteration measured at 13,187 cycles
       against 14,000.
   * - d725033
     - The round parity that picks each lane's dictionary bank is 0 outside a load.
     - In four-state simulation at three lanes the unreset set register of the solve made every dictionary register
       clock enable unknown, and the first cell's results came out unknown.
   * - 91523c1
     - A lane with four factor rows looks up its rows by a 2-bit position.
     - The mutant check at three lanes drew the unused third bit of lane 1 as a survivor that no input reveals.
