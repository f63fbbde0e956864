Module equivalence
==================

Release 1.1 changed 23 RTL files. Clock gates replace load multiplexers, pipeline stages hold the complement of their
value (the registers named _n), and two registers were removed (design review S12 to S21). Each changed module is
compared with its own text at release 1.0 by ``make module-equiv`` (``tools/module_equiv.sh``). The golden is the
module's source at the tag v1.0 (commit ba33bc8), with the modules that it instantiates, read as a word-level
reference. The candidate is the current source of the same module, synthesized alone with registers kept as written
and in their written polarity, the RTL's clock gates kept and no timing, so that every register of the RTL is a
flip-flop of the netlist. The equivalence checker then proves the netlist against the reference at the module's ports,
sequentially, with four threads and a wall budget for each job. A module of 1.0 that lacks the scan_en port of the new
gates is given one that nothing reads.

Keys
----

A job compares registers one to one from the first cycle unless its keys say otherwise. Every key but model weakens
the claim, and the checker names it in its verdict. The exact settings are in the table at the top of the script.

.. list-table::
   :header-rows: 1

   * - Key
     - Meaning
     - Taken by
   * - gates
     - a kit clock gate may stand for the load enable of the flip-flops behind it
     - every module that gained a gate
   * - complement
     - a paired register may hold the complement of its partner (clocks and clears must pass only buffers and gates)
     - every paired job (see below)
   * - scan
     - scan_en held at 0
     - every module with a scan_en port
   * - free
     - registers are not paired, and every start state of the candidate must act as some start state of the golden
     - exponent_unit, lane, and the open jobs at three lanes
   * - reset
     - rst_sync_n held at 0 for the first 8 cycles, and registers without a reset take their start value after it
     - lane, and the open jobs at three lanes
   * - x
     - an x of the golden may take any value that serves
     - bin_power_unit and denominator_unit at three lanes
   * - model
     - the SRAM's behavioural model is read as RTL in place of the macro's box
     - the three memory wrappers

The complement key is taken by every paired job, also where no register holds the complement. Without it, none of the
seven modules tried (reg_backend, sram_1rw_128x64, rf_1r1w_128x64, the three passes at three and four lanes,
lane_accumulator) was paired even with its own 1.0 netlist, so the key follows from the netlist and not from the
change. In covariance_pass the point that no pairing explains is bin_addr[0], which the inverted output of the
flip-flop of step_q[0] drives straight.

Registers are free in two proved jobs. Synthesis leaves floor_bits_q[0] out of the netlist of exponent_unit, since no
output depends on it, so one golden register has no partner. In lane, round_shift_total_q now loads in every cycle and
only the cycle after a last term reads it, so it differs from its 1.0 value between sums. That job also needs the
reset, since without it the checker found no relation between the registers.

Results
-------

The run below is of the RTL of commit 156538e (main) with ``make module-equiv NUM_CORES=4``, which took 33 minutes and
exited 0 with 21 jobs proved, none failed and four open. Time is the checker's wall time, without the reference and
the synthesis.

.. list-table::
   :header-rows: 1

   * - Module
     - Lanes
     - Keys
     - Result
     - Time (s)
   * - result_stream
     - none
     - gates, complement, scan
     - PROVED
     - 2
   * - reg_backend
     - none
     - gates, complement, scan
     - PROVED
     - 1
   * - reg_frontend
     - none
     - gates, complement, scan, reg_clk
     - PROVED
     - 0
   * - dictionary_access
     - none
     - gates, complement, scan
     - PROVED
     - 1
   * - snapshot_ingest
     - none
     - complement, scan
     - PROVED
     - 2
   * - sram_1rw_128x64
     - none
     - gates, complement, scan, model
     - PROVED
     - 65
   * - sram_1rw_256x128
     - none
     - gates, complement, scan, model
     - NO ANSWER (open)
     - 264
   * - rf_1r1w_128x64
     - none
     - gates, complement, scan, model
     - PROVED
     - 51
   * - sequencer
     - none
     - gates, complement, scan
     - PROVED
     - 1
   * - amplitude_normalizer
     - none
     - complement
     - PROVED
     - 1
   * - covariance_pass
     - 3
     - gates, complement, scan
     - PROVED
     - 1
   * - covariance_pass
     - 4
     - gates, complement, scan
     - PROVED
     - 1
   * - power_pass
     - 3
     - gates, complement, scan
     - PROVED
     - 1
   * - power_pass
     - 4
     - gates, complement, scan
     - PROVED
     - 1
   * - solve_pass
     - 3
     - gates, complement, scan
     - PROVED
     - 1
   * - solve_pass
     - 4
     - gates, complement, scan
     - PROVED
     - 1
   * - bin_power_unit
     - 3
     - gates, scan, free, reset, x
     - NO ANSWER (open)
     - 423
   * - bin_power_unit
     - 4
     - gates, complement, scan
     - PROVED
     - 51
   * - reciprocal_unit
     - none
     - complement
     - PROVED
     - 14
   * - denominator_unit
     - 3
     - scan, free, reset, x
     - NO ANSWER (open)
     - 378
   * - denominator_unit
     - 4
     - complement, scan
     - PROVED
     - 210
   * - exponent_unit
     - none
     - free
     - PROVED
     - 1
   * - lane_accumulator
     - none
     - gates, complement, scan
     - PROVED
     - 1
   * - lane
     - none
     - gates, scan, free, reset
     - PROVED
     - 51
   * - lane_array
     - 3
     - gates, scan, free, reset
     - NO ANSWER (open)
     - 434

Open jobs
---------

Four jobs are open. They run and are printed, but the script does not count them, so that a change which breaks a
proved module is still seen. None of them found a difference.

sram_1rw_256x128 gets no answer with its 32,768-bit model (264 s). The checker finds no pairing of the model's
registers that holds, with the complement allowed or not. With the macro as a box, the only point that differs is its
clock pin, which is the intended change. sram_1rw_128x64, whose text is the same but for the widths, is proved with
its model in 65 s.

bin_power_unit and denominator_unit at three lanes index raw_re_q, total_q and head_values with a two-bit lane number,
which can pass the end of the three entries. The golden then holds an x there, which the synthesized netlist fills
with a value of its own, so a paired job differs. The checker takes an x of the golden as free only with free
registers, and with them it ran out of its budget share (423 s and 378 s). Release 1.0 against its own netlist at
three lanes has no answer with paired registers either (29 s and 34 s). Both modules are proved at four lanes, the
default, where the indexes stay in range.

lane_array gates its term registers on any issue and its operand registers on each lane's issue, so these hold between
terms where 1.0 loaded them in every cycle. Registers must be free, and with the reset the checker found no relation
between them in 434 s. The lane below them is proved on its own.

Removals
--------

factor_pass and engine_core are not compared, as design review S18 finds. factor_pass now takes the second G16 word
from the lane outputs in the cycle of its write, and the lane outputs are its ports, so a check at its ports sees lane
2's output change in the cycle after a factor output. engine_core forms the second covariance word from the held lane
outputs and leftover in its write cycle, and holds factor_pass. doa_engine holds engine_core, and its own change is
the scan_en connection of the memories and the shell. The two removals are tested instead, by RTL assertions and the
bench (design review S18 and S19).

Fault
-----

``make module-equiv-fails`` applies ``tests/cases/module_faults/inverted_enable.patch``, which inverts the enable of
result_stream's u_tag_gate, and requires the job to end not equivalent::

    result_stream                NOT EQUIVALENT     3 s  gates complement scan
    module equivalence: 0 proved, 1 not proved, 0 open

Not run
-------

lane_array at four lanes was not run, since it has the same held registers as at three. factor_pass has the same
removal at four lanes. The proofs of single steps of the change (a gated module against its complemented version) are
not in the script, which compares only with a release.

Release 1.3
-----------

Release 1.3 changes two modules beyond the RTL of release 1.2. rf_1r1w_128x64 gives each macro port a clock gate of
its own, u_wclk_gate enabled by we and u_rclk_gate enabled by re, where 1.2 clocked both ports from u_macro_gate
enabled by we | re (design review S17). reg_backend loads batch_q and batch_count_q under the gates u_batch_gate and
u_batch_count_gate, where 1.2 loaded them through enables on the free clock. These two gates also open while
rst_sync_n is low, so that the synchronous reset still acts.

The golden is the RTL of release 1.2, which is commit f635141 with eco/batch_interrupt/batch_interrupt.patch applied.
The script takes the patch from that commit, so the job does not depend on the patch staying in the tree, and applies
only its changes to design files. The candidate is the work tree, whose RTL was that of commit a6f31bf in every run
below. ``--release 1.3`` selects this golden and the job table of the release. Without it the script runs the 1.1 jobs
against v1.0 as before. The script takes the library variables of flow/config.mk from its environment, as make sets
them for module-equiv::

    tools/module_equiv.sh --release 1.3 --threads 4 FOLDER

The run took 24 s with the references and both syntheses, and exited 0. Time is the checker's wall time.

.. list-table::
   :header-rows: 1

   * - Module
     - Keys
     - Result
     - Time (s)
   * - rf_1r1w_128x64
     - gates, scan, free, model
     - PROVED
     - 17
   * - reg_backend
     - gates, complement, scan
     - PROVED
     - 1

The two gates of reg_backend have no partner in the golden and are read as the enables of their flip-flops, so its
registers are paired one to one as in 1.1. The register file cannot be paired. With the keys of its 1.1 job (gates,
complement, scan, model) the checker gave no answer after 119 s, because the golden's shared gate has no partner among
the two gates of the candidate:

.. code-block:: text

   diagnosis: registers without partner (clock gates): golden u_macro_gate.u_icg, candidate u_rclk_gate.u_icg, candidate u_wclk_gate.u_icg
   Verdict: INCONCLUSIVE (exit 2): unmatched-registers a port or a register's pin rests on a register that has no partner, ...

Allowing cloned gates gave the same answer in 97 s. The job therefore takes its registers free (mode replace), under
which every start state of the candidate must act as some start state of the golden. The checker accepts the complement
key only with paired registers, so this job runs without it. The candidate netlist holds 8,321 flip-flops, the 8,192
bits of the macro model among them, and three gates.

Faulty candidates
~~~~~~~~~~~~~~~~~

Each job was run once more with a fault patched into the candidate, and each ended not equivalent with exit 1::

    tools/module_equiv.sh --release 1.3 --only rf_1r1w_128x64 \
        --patch tests/cases/module_faults/write_gate_on_read.patch --threads 4 FOLDER
    tools/module_equiv.sh --release 1.3 --only reg_backend \
        --patch tests/cases/module_faults/batch_count_gate_without_count.patch --threads 4 FOLDER

.. list-table::
   :header-rows: 1

   * - Patch
     - Fault
     - Result
     - Time (s)
     - First output that differs
   * - write_gate_on_read.patch
     - u_wclk_gate enabled by re
     - NOT EQUIVALENT
     - 20
     - rdata[13]
   * - batch_count_gate_without_count.patch
     - batch_counting left out of the enable of u_batch_count_gate
     - NOT EQUIVALENT
     - 2
     - irq

The 1.1 use of the script was run again after the change. ``make module-equiv-fails NUM_CORES=4`` ended as before
(result_stream not equivalent in 3 s), and result_stream alone was proved against v1.0 in 2 s. A release the script
has no table for, and a golden patch that does not exist, both end in MODULE EQUIV FAIL.

Not proved
~~~~~~~~~~

The register file is proved with free registers, so its claim is one way and not register by register. Both jobs hold
scan_en at 0, so the test enable of the new gates is not compared. As in every job, a gate is read as an enable and
the checker's control rule is only a best-effort guard, so a glitch on a gated clock is not looked for.

doa_engine was not compared. The script gives a job one clock, and the top needs clk and reg_clk together, with the
control rule off, which leaves glitches and crossings unchecked. With the macros as boxes, the wclk and rclk pins of
u_cov and u_fac differ by design. With their models read, the job would also take both 256 x 128 dictionary models,
whose wrapper alone gave no answer in 264 s (see Open jobs), and paired registers fail on the register file gates as
above.

The full 1.1 table was not run again against the current tree.

The power of the workload before and after the register file gates is taken from the sign-off power check and will
be recorded in runs/register_file_gates.rst.
