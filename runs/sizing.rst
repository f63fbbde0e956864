Lane count
==========

The lane count is set once, as the localparam LANES of doa_engine, and engine_core passes it to the lane array,
dictionary reader, covariance pass, denominator unit and bin-power unit. The configuration register reports it in
bits [7:0]. The power, covariance, factor and solve passes and the tables of core_tables still map bins, entries and
factor rows onto exactly four lanes, so engine_core stops elaboration with its reason for any other count. The
simulator, the open synthesis front end (read_slang) and the synthesis tool all stop on it, for example at three
lanes:

.. code-block:: text

    rtl/engine_core.sv:85:5: error: $fatal encountered: LANES = 3: the pass schedules and core_tables are built for four lanes only

The sizing rule takes the lane count whose synthesized cell count comes nearest 50,000 among those whose iteration
stays within 42,000 / LANES cycles. The specification accepts 3 to 5 lanes. The reference model's schedule gives
these cycle counts, and the testbench measures the four-lane figure at the ports.

.. list-table::
   :header-rows: 1

   * - Lanes
     - Cells
     - Registers
     - Area (um2)
     - Iteration cycles
     - Limit
   * - 4, synthesized at commit f1f16bc
     - 74,983
     - 18,043
     - 11,599.6
     - 9,942 measured (model 9,994)
     - 10,500
   * - 3, estimate
     - about 64,400
     - about 15,840
     - about 9,940
     - 13,205 by the model, not measured
     - 14,000
   * - 5
     - not estimated
     -
     -
     - 8,314 by the model
     - 8,400

Cells and area count standard cells only. The six macros add 3,990.2 um2 in the synthesis report, which lists them
among its 74,989 cells. Synthesis misses the 938 ps clock by 15 ps on its own estimate of the layout, as at the
freeze, and the netlist at four lanes has the same cells, registers and area as the frozen RTL.

The three-lane design cannot be synthesized whole, so its row is an estimate. Each of the five units that take
LANES was synthesized alone at three and at four lanes with the same libraries, register policy and clock but
without the block's port constraints, and the differences were taken from the four-lane totals. The lane array
accounts for nearly all of it.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells at 4
     - Cells at 3
     - Registers at 4
     - Registers at 3
   * - lane array
     - 36,976
     - 27,884
     - 7,170
     - 5,389
   * - dictionary reader
     - 4,376
     - 3,565
     - 896
     - 736
   * - denominator unit
     - 7,072
     - 6,779
     - 1,263
     - 1,073
   * - bin-power unit
     - 5,600
     - 5,272
     - 893
     - 821
   * - covariance pass
     - 301
     - 285
     - 41
     - 38
   * - difference
     - 10,540
     -
     - 2,206
     -

The estimate leaves out what three lanes add elsewhere. Each substitution store must grow from 32 to 40 entries,
because 120 factor entries cannot be split into three stores of 32, and each lane needs a dictionary bank select that
alternates every round, because bin 3m + l lies in bank (m + l) mod 2. The last round of the power and solve passes
also gives lane 2 bin 128, which must read and write nothing. None of these is in the estimate.

Decision
--------

Four lanes meet their limit as measured and three lanes by the model, and five lanes meet theirs by the model
with 86 cycles in hand. Two lanes (19,210 against 21,000) and one lane (37,642 against 42,000) would also meet the
limit by the model, but the specification accepts only 3 to 5. Three and four lanes both lie above 50,000 cells,
and five lanes add a lane to the four, so the rule picks three lanes, at about 64,400 cells before the additions
above and 13,205 cycles.

The RTL stays at four lanes at commit f1f16bc, because the three-lane passes do not exist yet and a core built from
the four-lane passes at three lanes would compute wrong results. The choice of three lanes rests on the estimate
above and on the model's schedule. It needs the three-lane group table (46 groups from the model), the u_cov word
packing for groups of three entries, a factor row split of at most 40 store entries a lane with a 3-bit round index,
the solve and power bin mapping with its bank select and the bin 128 guard, and the bin and denominator indices built
from those. The testbench's expected results were computed with the four-lane group table. The row that a group
gives an off-diagonal entry decides which operand is rounded, so the model's results change with the table. Cases
generated again with the model at three lanes differ from the committed ones in every bin of eight of the eleven
case folders (only iter_min0, loading and pivot_floor0 agree), so the bench cases must be generated again at three
lanes before the bench can pass there.

The testbench passed at four lanes at commit f1f16bc (16 of 16 items, iteration_cycles 9,942, lanes 4), as did the
lane, core and shell unit testbenches. Nothing was run at three lanes beyond the elaboration stop and the unit
syntheses.
