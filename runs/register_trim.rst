Register trim
=============

Synthesis keeps every register as it is written, so that the sign-off's RTL-to-netlist check can follow each one. A
register that is a constant, a copy of another register or its complement therefore costs a flip-flop and its
logic. A synthesis that may drop or join registers (``tools/register_audit.tcl``) listed 108 such bits in five
units, and three more were found from the RTL. All 111 were removed in the RTL. Every module keeps its ports, every output keeps its value in each cycle,
and no latency changed. Nothing was added to make up for the removed bits.

Removals
--------

Cells and area are the unit's own row of the size table (``make unit-size``), from a synthesis of the frozen RTL
with that one file changed, against the frozen RTL (commit 4483dc9).

.. list-table::
   :header-rows: 1

   * - File
     - Signals
     - Bits
     - Why
     - Cells saved
     - Area saved (um2)
   * - ``sequencer.sv``
     - ``res_header[63:26]`` and ``[23:20]``, ``res_tag[15:0]``
     - 42 + 16
     - constant 0, copy of ``res_header[15:0]``
     - 139
     - 22.9
   * - ``exponent_unit.sv``
     - bit 5 of ``floor_bits_q``, ``diagonal_bits_q``, ``eigen_bits_q``, ``pivot_bits_q``, ``pivot_bits_s2_q``,
       ``quotient_bits``, ``w_round_shift``, ``z_round_shift``; ``w_exponent_q[8:5]``, ``z_exponent_q[8:5]``;
       ``amplitude_offset[10:7]``; ``floor_q[15]``
     - 8 + 8 + 4 + 1
     - constant 0, constant 1, copy of ``floor_bits_q[4]``
     - 87
     - 13.1
   * - ``scale_unit.sv``
     - ``kept_s1_q[11:6]``; ``power_exponent_s1_q[0]`` and ``[11:10]``; bit 28 of the three unsigned partial
       products in ``partial_re_q`` and ``partial_im_q``
     - 6 + 3 + 6
     - constant 0, constant 1, copies of bit 9, constant 0
     - 39
     - 11.8
   * - ``reciprocal_unit.sv``
     - ``out_mantissa[23]``, now formed at the output
     - 1
     - complement of bit 22
     - none (+19)
     - 1.9
   * - ``pivot_registers.sv``
     - bit 23 of each of the 16 ``mantissas``, now formed at the output
     - 16
     - complement of bit 22
     - 17
     - 4.7

With all five changes in one synthesis the design has 74,807 cells (74,983 before), 17,932 registers (18,043) and
11,539.3 um2 of standard cells (11,599.6). In that run the sequencer, the exponent unit, the scale unit and the
pivot registers are 136, 85, 109 and 19 cells smaller, and the reciprocal unit is 59 cells larger at 1.3 um2 less.

Timing-driven synthesis moves these counts from run to run. In the runs with one file changed, units that were not
touched moved by up to 280 cells (the denominator unit) and the flat total ranged from 75,074 to 76,173, so only a
unit's own row says something about its edit. The sequencer, the exponent unit and the pivot registers save more
than their rows moved in the runs that did not touch them. The scale unit's 39 cells lie inside its spread (it moved between -49 and +64 in
the runs that did not touch it), but its 15 registers and 11.8 um2 do not. The single register of the reciprocal
unit is lost in the spread of a 5,900-cell unit.

Evidence
--------

The audit synthesis reported every one of these bits, except three that it bounded less tightly
(``w_exponent_q[5]``, ``w_round_shift[5]`` and ``amplitude_offset[7]``). Its record for the five units, before and
after, is kept in ``tools/register_audit_excerpt.txt``. Each claim was then checked against every assignment in
the RTL. None of these registers has a reset, and each is written by exactly one assignment.

- The result header is loaded only when a result is posted, with zeros in bits 63:26 and 23:20. The result tag
  is loaded on the same edge from the same ``tag_q`` as header bits 15:0. The result stream reads both, and
  nothing else does.
- A bit length of a 16-bit value is at most 16, so bit 5 of the four bit-length registers and of their copies is
  0. The floor is at least 1 and bounds the diagonal, and the eigenvalue bound is at least 1, so both lengths
  read by ew and ez lie from 1 to 16. For a 5-bit value length the sum then lies from -9 to 83, half of it from
  -4 to 42, and ew and ez from 0 to 27, so bits 8:5 are 0. F_L lies from 7 to 14, so the round shifts, which are
  max(F_L, e), stay below 32. The amplitude offset ez - ew - blen(pivot) - 57 lies from -100 to -30, so bits 10:7
  of its 11 bits are 1. Bit 15 of the floor is set exactly when its bit length is 16.
- In the scale unit, kept is at most 24 + 31 - 15 = 40. The exponent term 2e + 7 of an 8-bit signed e is odd and
  lies from -249 to 261, which fits 10 bits. An unsigned partial product is at most (2^24 - 1) x 15, below 2^28.
  The sum reads bits 27:0 of the top partial product alone, because it shifts it left by 12 within 40 bits, so
  its bit 28 had already been dropped by synthesis and is now also gone from the RTL.
- The reciprocal unit rounds a quotient q from 2^23 to 2^24 - 1 to floor(q / 2) + q[0], which lies from 2^22 to
  2^23. Bit 23 is therefore set exactly when bit 22 is clear, whatever the quotient registers hold. The pivot
  registers load their mantissas only from ``reciprocal_mantissa``, which the engine core connects straight to
  that output.

Before their first load these registers hold undefined power-up values. The trimmed design shows the constant or
derived value in those bits instead, which is one of the values that the old design could have held.

Equivalence
-----------

Each changed module was proved equal to its version at 4483dc9 with Yosys 0.69 (read_slang). Both versions were
flattened, then ``equiv_make``, ``equiv_simple -seq N``, ``equiv_induct -seq N`` and ``equiv_status -assert`` were
run. The induction assumes that the outputs and the registers of equal names agree in the cycle it starts from,
which leaves out the power-up values named above. The pivot registers were read with the clock gate's cell model
and ``clk2fflogic``, and their reciprocal input was driven with bit 23 the complement of bit 22, as the reciprocal
unit gives it. A copy of each new module with one derived bit changed was seen to fail.

.. list-table::
   :header-rows: 1

   * - Module
     - N
     - Result
     - Damaged copy
   * - ``sequencer``
     - 2
     - 184 of 184 equal, proven
     - ``res_header`` fields one bit off: 3 unproven
   * - ``exponent_unit``
     - 4
     - 347 of 347 equal, proven
     - ``amplitude_offset[10]`` as 0: 7 unproven
   * - ``scale_unit``
     - 3
     - 1,333 of 1,333 equal, proven
     - exponent term bit 0 as 0: 12 unproven
   * - ``reciprocal_unit``
     - 3
     - 3,868 of 3,868 equal, proven
     - bit 23 as a copy of bit 22: 1 unproven
   * - ``pivot_registers``
     - 4
     - 1,849 of 1,849 equal, proven
     - bit 23 as a copy of bit 22: 32 unproven

The project's own equivalence check (``tools/equiv.sh``) proved the flat netlist of the trimmed RTL equal to that
RTL in 18 s, with the scan outputs taken off the netlist as the check expects. The same check of that netlist
against the frozen RTL found no answer within 800 s, and a second run with both resets held for 8 cycles found
none within 1,829 s. Both count as failed runs, so the whole design has no proof against the frozen RTL, only the
five modules above.

Benches
-------

The sign-off keys ``design`` and ``bench`` pass on the trimmed RTL: 14 of 14 and 16 of 16 items, with all twelve
tests passing and 9,942 cycles an iteration, as before. The unit testbenches ``core_tb``, ``shell_tb`` and
``lane_tb`` pass in Verilator. The key ``mutants`` passes (2 of 2 items), and none of its survivors lies in a
changed line. The key ``coverage`` passes (3 of 3 items).

Not done
--------

- The second covariance word of the engine core and the pending write of the factor pass are left until the
  three-lane change, because their files are being rewritten.
- ``maximum_q[10]`` and ``maximum_s2_q[10]`` of the exponent unit copy bit 9 only because the engine core's
  tracked maximum does, and ``low_q[0]`` and ``value_q[47]`` of the reciprocal unit are 0 only for the values that
  the engine core gives it. Removing them would change what each module does with other inputs. Also left are
  ``divisor_first_q[0]`` of the reciprocal unit, which equals ``remainder_first_q[0]``, and ``fetch_number_q[0]``
  of the result stream, the complement of ``res_rd_addr[0]``, one register each.
- Synthesis's own slack estimate moved from -98.7 ps to -110.1 ps, and the worst path now ends in
  ``partial_re_q`` of the scale unit. The runs with one file changed ranged from -101 to -171 ps, so this is
  within the spread of the estimate, but the trimmed design has not been placed and routed.
- The whole-design equivalence against the frozen RTL found no answer (see above).
- The sign-off's RTL-to-netlist check and the other heavy keys were not run, and the size table in
  ``unit_size.rst`` still shows the frozen RTL.
