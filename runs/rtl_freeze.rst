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

Release 1.1 freeze
------------------

Release 1.1 recovers area and power at the released function, and its RTL was frozen at commit 3a3149d, where the
clock gating, the register polarity changes and the two removals came together and synthesis moved to its highest
effort. The reasons are the size of 68,294 cells against the statement of work's about 50,000, the power of 57.0 mW
at the workload, and the design review's rows S12 to S21, which were written before these changes landed. The outline
was derived again from the 1.1 netlist by ``make freeze-outline`` at commit 8a5709a.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0
     - Release 1.1
   * - Standard cells after synthesis
     - 68,234 cells, 10,579.7 um2 (16,661 registers)
     - 60,859 cells, 9,939.3 um2 (16,542 registers)
   * - Macros
     - six, 4,093.1 um2
     - six, 4,093.1 um2
   * - Core area at 53%
     - 27,684.5 um2
     - 26,476.2 um2
   * - Core at 1.4:1 on the row and track grid
     - 199.584 x 142.560 um (51.6% full)
     - 193.536 x 138.240 um (52.4% full)
   * - Die, core plus 2.16 um on each side
     - 203.904 x 146.880 um, 29,949.4 um2
     - 197.856 x 142.560 um, 28,206.4 um2

The 1.1 die lies within the specification's ceiling of 29,950 um2.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - 4f29ba8, 0869e6a
     - Each SRAM is clocked through its own gate on its access enable, and its read register through a gate on
       read_q. The register groups of the shell, the result stream and the dictionary access that load on a
       condition move behind gates.
     - The macros' clock pins drew 31 of the 57.0 mW whether accessed or not (run record Clock gating by load
       condition), and the hold multiplexers were about 1,500 cells.
   * - 3966bd2, 549b5a4, 09d3126
     - The same for the engine core units, the lanes and the factor pass. The accumulators load through a gate on
       their term valid, so the hold multiplexer leaves the one-cycle add loop.
     - As above, and design review S16 for the accumulator's enable.
   * - 5cf76fd
     - The skid buffer's two data registers stay on their load multiplexers.
     - Design review S13: their load conditions start at the m_axis_tready input.
   * - f51ca05, 94e1b9c to a1b189f, acdf197, bc569f7, 9258b28, c1bf2c1, f57cf1a
     - Registers whose readers want the complement store it and are named _n.
     - 6,011 restoring inverters after the flops' inverting outputs, which synthesis cannot absorb while it keeps
       registers by name (run record Register polarity).
   * - 9c3193c
     - The bin delay of the bin-power unit keeps its polarity.
     - The bin passes the delay twice, so a bit inverted in one of its complemented stages cancels out, and the
       mutant check drew such a fault as a survivor that no test can reach. The change was taken back for that
       reason, which is a design change made against a survivor. Plain stages are also smaller at 938 ps in the
       unit's own synthesis (3,796 against 3,828 cells).
   * - 3ab1dae
     - The factor pass's pending G16 word is taken from lanes 2 and 3 in the cycle of its write.
     - The lane outputs hold in that cycle (run record Removals in release 1.1).
   * - eede0bb
     - The engine core's second covariance word is formed in the cycle of its write, with only its selects and
       conjugations registered.
     - Design review S19: the group decode moves on in that cycle, while the lane outputs and the leftover hold.
   * - 3a3149d
     - Synthesis at its highest effort.
     - 60,865 cells against 64,268 at the default effort, at the same slack estimate.

