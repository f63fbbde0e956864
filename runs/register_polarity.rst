Register polarity
=================

The flops that the design may use (DFFHQNx1, and SDFHx1 once scan is inserted) have an inverting output only. In the
synthesis of the 1.0 RTL at the default effort (68,300 cells), 10,562 of the cells are INVx1, and 6,011 of those sit
on a register's QN and restore its true value. Those inverters feed hold multiplexers, other flops directly (the
steps of the reciprocal unit, the ingest slots, the lanes' operand copies), the macros' write data, and logic.
Release 1.1 removes most of them by storing the complement in the RTL where a register's loads want it.

Facts
-----

Synthesis keeps every register by name and in the polarity that the RTL writes, so that the netlist can be checked
against the RTL register by register. Two whole-design syntheses of the 1.0 RTL show whether it ever stores a
complement on its own. Without the same-polarity rule, and registers still kept by name, the netlist came out
identical, 68,300 cells. With the register policy relaxed, registers still kept and no same-polarity rule, it had 68,361
cells, and its register record showed no register stored in the other polarity. Under the flow's register policy
synthesis therefore never stores a complement, and a restoring inverter can only go where the RTL itself stores the
complement.

``make polarity-probe`` (``tools/polarity_probe.sh``, cases in ``tests/cases/polarity``) synthesizes a three-stage
8-bit pipe under the flow's register policy, once as written and once with its middle stage holding the complement,
and then pairs each netlist register by register with the RTL of the plain pipe in the equivalence checker. A run of
it on this branch printed:

.. code-block:: text

    probe: pipe_true has 16 inverters
    probe: pipe_complement has 8 inverters

.. list-table::
   :header-rows: 1

   * - Netlist
     - Paired against the plain pipe's RTL
     - Result
   * - plain pipe
     - each register with its namesake of the same polarity
     - equivalent (exit 0)
   * - pipe with the complemented middle stage
     - each register with its namesake of the same polarity
     - not equivalent (exit 1), the middle stage's data differ
   * - pipe with the complemented middle stage
     - each register with its namesake of either polarity
     - equivalent (exit 0)

The checker can therefore pair a register with its complement, but only when asked to, and only where clocks and
clears pass through buffers and gates alone. Sign-off's rtl check lists renamed, merged and cloned registers among
those it handles, and not complemented ones. A complemented register is therefore named _n in the RTL, so that the
netlist and the RTL hold the same value register by register and the rtl check needs nothing new.

Change
------

A register stores its complement where every load is a flop, a macro's write data or an output port. Along a
pipeline the stages alternate from a complemented last stage, so each stage loads the inverting output of the one
before it. No register that a constraint, script, check or testbench names was changed, with one exception:
reg_rdata_n of the register front end is still matched by the pattern ``u_reg_frontend.reg_rdata*`` of the crossing
constraints, whose bound does not depend on polarity. The specification's section Register polarity lists every
complemented register with its meaning and reset.

Each change was measured on its own branch. Whole-design counts moved by 150 to 300 cells on unrelated edits, so a
change was judged on the count of its unit in the hierarchical synthesis, or on the mean of whole-design syntheses
at several clock periods, and on its restoring inverters.

.. list-table::
   :header-rows: 1

   * - Unit
     - Complemented registers
     - Restoring inverters
     - Cells
   * - snapshot ingest, dictionary access, result stream, register front end
     - slot_q_n and tag_q_n of the buffers, staging_q_n, last_word_q_n, the result's tag_q_n, reg_rdata_n, and the
       skid buffer's words (since put back)
     -
     - design 67,128 to 66,575, ingest 1,411 to 1,265
   * - engine core
     - cov_waddr_n, cov_wdata_n
     - 71 to 0
     - design 67,264 to 67,169 (mean of five periods)
   * - engine core
     - g_tag[1,3,5].g_inverted.value_n
     - 57 to 10
     - design 67,169 to 67,184 (mean of five periods)
   * - engine core
     - fetch_n, diagonal_value_n
     - 45 to 15, 16 to 0
     - engine core alone 11,370 to 11,296
   * - sequencer
     - loading_n, pivot_floor_n, header_n
     -
     - 285 to 269
   * - bin power unit and normalizer
     - write_word_n, out_re_n, out_im_n, out_exponent_n, then the multiplier and offset delays
     - 408 to 288, then 288 to 226
     - design 67,184 to 67,053 (mean of five periods), then unit 3,843 to 3,828
   * - reciprocal unit
     - tag, divisor, quotient and shift of every other stage
     -
     - unit -935 (mean of 930, 938 and 946 ps), design 68,300 to 67,329
   * - exponent unit
     - floor_s2_n, pivot_bits_s2_n, maximum_s2_n
     -
     - unit -48
   * - denominator unit
     - row, lane, set and pair tags of stages 1 and 3
     -
     - unit -47
   * - lanes and factor pass
     - shared_re_n, shared_im_n, shift_s0_n, round_shift_s0_n, round_shift_s1b_n, fac_wdata_n
     - 988 to 608
     - design 66,886 to 66,864

The lane outputs out_re_q and out_im_q were complemented in the same step and put back (66,880 cells), and the bin
delay of the bin power unit was put back too (see below).

Tried and not kept, because the cells rose or the change broke something else:

.. list-table::
   :header-rows: 1

   * - Registers
     - Result
   * - dictionary reader hold_q as complement
     - +246 cells
   * - command_wdata_q
     - no change
   * - scale unit variants
     - +170 to +410 cells
   * - pivot diagonals
     - +262 cells
   * - denominator queue from the lane outputs
     - +359 cells
   * - reciprocal remainder
     - +341 to +533 cells
   * - reciprocal mantissa output
     - +137 cells
   * - lane outputs out_re_q and out_im_q
     - put back, since the store write select and the engine core's logic read them
   * - bin delay of the bin power unit
     - put back, since the bin passes the delay twice, a fault that inverts one bit of an inverted stage cancels out, and the mutant check drew such a fault as a survivor
   * - accumulators acc_re_q and acc_im_q
     - -335 cells, not applied, because the accumulator report, its check and its fault file name these registers

Result
------

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells
     - INVx1
     - Restoring inverters
   * - 1.0 RTL, default effort (the baseline of the RTL changes)
     - 68,300
     - 10,562
     - 6,011
   * - 1.1 RTL at effort max (the release 1.1 RTL)
     - 60,865
     - 7,546
     - 3,407

The 1.1 figures also contain the clock gating (see the run record Clock gating), which removed many of the hold
multiplexers that restoring inverters fed, and the higher synthesis effort. The effect of the complements alone is
given only by the unit rows above.

Not proved or not run
---------------------

- Each complement step of the lane, the factor pass and the lane array, and the reciprocal and denominator units,
  were proved equal to their 1.0 versions with registers paired in either polarity, which is weaker than the
  same-polarity pairing of the rtl check. The exponent unit was proved with its registers left free.
- Sign-off's rtl check of the final 1.1 netlist against the 1.1 RTL was not run for this record.
- The restoring inverters left were broken down by register only after the release run (next section), not by
  their loads.
- The mutant check was not run on the merged RTL for this record. The bin delay survivor above was found on the unit's
  own branch.

Further polarity attempts after the release run
-----------------------------------------------

The release 1.1 netlist misses the cell target of 60,000 by 859 cells. ``python3 flow/inverter_audit.py`` on the
synthesized netlist of the release run of 643b855 (build/flow/1_synth.v, 60,859 cells) counts 7,942 inverters, 3,621
of them on a register's inverted output. The largest groups are the reciprocal unit's partial remainders (472), the
lane accumulators (288), the two dictionary read registers (256), the lanes' total registers (221), the reciprocal
unit's true divisor copies (113) and the scale unit's tag pipeline (75).

Each attempt below stores one more group as its complement and was judged by synthesis alone (``make NUM_CORES=8
synth`` in a separate build folder, effort max as in the release); no layout and no check was run on any of them.
The cell counts are those of build/flow/1_synth.v.

.. list-table::
   :header-rows: 1

   * - Change on the release RTL
     - Cells
     - Against 60,859
   * - C: the accumulator totals (acc_re, acc_im) held as their complement
     - 60,653
     - -206
   * - B: every partial remainder of the reciprocal unit held as its complement
     - 60,779
     - -80
   * - A: the partial remainders in the same alternating polarity as the divisor copies
     - 61,013
     - +154
   * - B and C
     - 60,394
     - -465
   * - C, with the reciprocal step written on the complement of the remainder and the remainder stored true
     - 60,715
     - -144
   * - B and C, and the dictionary holding registers as the complement of the read registers
     - 60,731
     - -128
   * - B and C, and the middle stage of the scale unit's tag pipeline as its complement
     - 60,535
     - -324
   * - B and C, and the bin-power unit's raw numerator totals as their complement
     - 60,580
     - -279
   * - B and C, and the lanes' rounded results (out_re, out_im) as their complement (H)
     - 60,351
     - -508

The best, B, C and H together (runs/polarity_attempts.patch, applied with ``git apply`` to 643b855), has 60,351 cells
and 3,192 inverters on inverted outputs: 351 above the target. A change that removes inverters on one side of a
register often adds cells elsewhere, because the same synthesis on a slightly different text can differ by a few
hundred cells (three seeds of the release RTL spread over 440), so single attempts of under about 200 cells are not
distinguishable from that spread. None of these changes was applied: the best still misses the target, and applying
it would need a new freeze, layout and sign-off of release 1.1. The cell target stays open at 60,859, with 60,351
as the best figure seen from synthesis alone.
