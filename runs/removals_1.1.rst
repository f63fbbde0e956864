Removals in release 1.1
=======================

Two registers of release 1.0 held a 64-bit u_cov word for one cycle, so that a second write could follow the first.
Both are gone in 1.1. The word is formed in the cycle of its write from registers that still hold it.

Pending G16 word of the factor pass
-----------------------------------

The factor writes a round's G16 outputs to u_cov two lanes to a word, lanes 0 and 1 in the cycle of their outputs
and lanes 2 and 3 one cycle later. g_pending_data_q held the second word for that cycle (64 bits, of which lane 3's
half is 0 at three lanes). The second write now takes the word straight from the output registers of lanes 2 and 3.
A lane's output register loads only when total_ready_q is high, the cycle before out_valid, so it changes only
when the lane presents an output. Lanes 2 and 3 present no output in the cycle after one of their factor outputs,
because a factor sum of theirs never ends in the cycle after another, so the registers still hold the word when the
second write reads it.

Two checks cover it:

- An assertion in the factor pass that lanes 2 and 3 present no output in the cycle of the second write. The twelve
  bench runs passed with it on the 1.0 RTL (2,200 such cycles), where it also compared the words with
  g_pending_data_q, and pass with it on 1.1.
- ``tests/unit/factor_write_check.sv``, bound into the factor pass, models the write port of 1.0 with its registered
  second word and compares every u_cov write of the factor with it, enable and data.

The check is built with the locked testbench as a bench of its own, as the memory port check is, and each of the
twelve runs takes the plusargs of design.json::

   files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
   verilator --binary --timing -Wno-fatal -j 4 --timescale 1ns/1ps --top-module doa_engine_tb \
     -Mdir build/factor_write/obj $files tb/doa_engine_tb.sv tests/unit/factor_write_check.sv

Each run prints the number of second words compared and stops at the first mismatch. On the merged RTL at commit
8a5709a all twelve runs pass with 2,200 second words compared (600 in workload and iter_max, 280 in scaling, 200 in
backpressure, 160 in reset_reg, 80 in five others, 40 in iter_min, none in first_access and framing). On the branch
of the change they passed at four lanes as well, with 1,760 words. The assertion and the check were each seen to fail
on a planted fault. A copy of the factor pass with the halves of the second word swapped stops the workload run at
its first second write:

.. code-block:: text

   G16 write 1 ffff043f00000000, expected 1 00000000ffff043f

The removal took 64 flops out of the synthesis of that branch (16,661 to 16,597) and its cells from 67,164 to 66,886.

Second covariance word of the engine core
-----------------------------------------

A covariance group that fills two u_cov words writes the first in the cycle in which the group ends and the second in
the next cycle. second_data_q held that second word (64 bits). The plan was to take it from the entries, which were
expected not to change in that cycle. That failed. The entries' sources and conjugations are decoded from out_tag, a
free-running tag pipeline, and the groups follow one another without a gap, so in the cycle of the second write
out_tag already holds the next group. A check bound into the 1.0 bench found the entries of that cycle different
from second_data_q in all 168 second-word writes of the workload run and all 770 of the twelve runs. The removal as
planned failed the workload run with 776 errors, iter_min with 130 and pivot_floor0 with 2 (design review S19).

In 1.1 the group's decode for the second word is registered when the group ends: the two 3-bit sources
(second_low_q, second_high_q) and the conjugation of each entry (second_upper_q), 10 bits behind the group gate with
second_address_q. The word is formed in its write cycle from the lane outputs and leftover_q, which hold until the
next group ends 128 cycles later. Assertions in the engine core require that no group ends in the cycle of a second
write, and that the lane outputs and leftover_q equal their values of the cycle before. The twelve bench runs pass
with them (16 of 16 items on the branch of the change, and on the merged RTL at commit 8a5709a).

This takes out 64 bits and adds 10. Its cells were not measured on their own, because the change was synthesized
together with the move to effort max (60,865 cells for the release 1.1 RTL).

Not proved
----------

Neither removal is proved. A module-level comparison with the 1.0 version takes the lane outputs as free inputs, so
lane 2's output may change in the cycle after a factor output and the write data differ at once. The engine core's
second word would need the whole engine core with registers left unpaired, which is unlikely to finish (design
review S18). Both rest on the assertions and on the bench, at three lanes, and for the factor write also at four.

The factor write check is not in CI and not in the unit testbenches' README. The engine core's assertions were not
run at four lanes for this record, and no bound check compares the covariance writes with a model of the 1.0 port as
the factor write check does.
