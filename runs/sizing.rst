Lane count
==========

The lane count is set once, as the localparam LANES of doa_engine, and engine_core passes it to every unit that
depends on it. The configuration register reports it in bits [7:0]. The design builds at three and at four lanes and
is set to three. The covariance group table, the packing of covariance entries into u_cov words and the factor rows
of each lane depend on the count, so they come from rtl/lane_tables.sv, which rtl/lane_tables.py generates from the
reference model's group table. Its four-lane tables are the ones the four-lane RTL used before. Five lanes have no
tables and stop elaboration with the reason, and one or two lanes lie outside the 3 to 5 that the specification
accepts.

The sizing rule takes the lane count whose synthesized cell count comes nearest 50,000 among those whose iteration
stays within 42,000 / LANES cycles. Both built counts were synthesized from the same RTL with the same libraries,
register policy and constraints, and both ran the whole testbench, which measures the iteration at the ports.

.. list-table::
   :header-rows: 1

   * - Lanes
     - Cells
     - Registers
     - Area (um2)
     - Iteration cycles
     - Limit
   * - 3
     - 68,398
     - 16,772
     - 10,608.6
     - 13,187 measured (model 13,205)
     - 14,000
   * - 4
     - 75,664
     - 18,058
     - 11,645.6
     - 9,942 measured (model 9,994)
     - 10,500
   * - 4, frozen RTL at commit 7cecf4e
     - 74,983
     - 18,043
     - 11,599.6
     - 9,942 measured
     - 10,500
   * - 5
     - not built
     -
     -
     - 8,314 by the model
     - 8,400

Cells and area count standard cells only. The six macros add 3,990.2 um2 and six cells in the synthesis report.
Synthesis misses the 938 ps clock on its own estimate of the layout by 16 ps at three lanes and by 19 ps at four
lanes, against 15 ps at the freeze, on the same path from the snapshot ready register to s_axis_tready.

The testbench passed all 12 runs at both counts, in two-state and in four-state simulation, with the cases computed
by the reference model at the same lane count. It printed these figures:

.. code-block:: text

   FIGURE iteration_cycles 13187
   FIGURE lanes 3

   FIGURE iteration_cycles 9942
   FIGURE lanes 4

Three lanes
-----------

An estimate made before the three-lane design existed put it at about 64,400 cells and 15,840 registers, from the
units that took LANES at the time. The built design is 4,000 cells and 930 registers above that, mostly for three
changes that the estimate left out:

* A lane owns up to eight factor rows, rows {0, 11, 14, 15}, {5, 10, 12, 13} and {1, 2, 3, 4, 6, 7, 8, 9}, which
  give each lane exactly 40 store entries. Each substitution store therefore holds 40 entries (a 6-bit index)
  instead of 32, and the factor round index has three bits. The busiest column needs 36 lane terms (lane 0 in
  column 11) against the 43-cycle chain.
* The lane with eight rows keeps eight dictionary registers, because the factor prefetches one covariance entry a
  round into them.
* Bin 3m + l lies in bank (m + l) mod 2, so each lane takes its dictionary word through a bank select that
  alternates every round, and each bank gets its own address.

Round 42 of the initial power and of the solve would give lane 2 bin 128, whose dictionary address wraps to bin 0.
That lane takes no term in the round, and no dictionary read, bin write, denominator or count follows from it, while
the round keeps its cycles. With the guard on the initial power removed, a simulation check of the bin writes, kept
outside the testbench, found bin 0 written twice in every initial power, and the workload run reported 768 errors.
With the guard, every pass wrote each of the 128 bins once, and a check bound to every macro port found no port
accessed twice in one cycle in any of the twelve runs. The solve's last pair holds round 42 alone and runs its rows
in set A only.

The mutant check at three lanes, with the same testbench, caught 26 of the 30 mutants it drew from the whole design
(86.7% against its bar of 85%). Two survivors also survive at four lanes (the solve's busy in IDLE and the diagonal
clamp's negative branch). Two are new and change no port. A row bit stuck at 1 in the lane decode of the column 0
store writes only adds a write of entry (10, 0) into entry 5 of lane 0, which the factor overwrites with G16_11,5
before it reads it. The clock of store entry 36 of lane 0 inverted in its clock gate writes the same data half a
cycle early in zero-delay simulation, and no read falls between the two edges.

Decision
--------

Three lanes have 68,398 cells, which is nearer 50,000 than the 75,664 of four lanes, and they meet their limit as
measured with 813 cycles (5.8%) in hand. The RTL is therefore set to three lanes. Five lanes would add a lane to four
and keep only 86 cycles in hand by the model.

The floorplan still uses the outline that was derived from the four-lane netlist at the freeze. The three-lane
netlist has 991 um2 less standard-cell area, so the core is less full than planned. The outline has not been
derived again, and the layout has not been run at three lanes.
