Register file port gates
========================

Up to release 1.2 each register file (u_cov, u_fac) had one clock gate, enabled by ``we | re``, on both its wclk and
its rclk, so a read also clocked the write port and a write the read port. Release 1.3 gives each port its own gate,
u_wclk_gate enabled by we and u_rclk_gate enabled by re, as design review S17 asked and as the SRAMs are gated. The
batch registers of the register back end, which release 1.2 loaded through enables on the free clock, now load
under gates of their own (u_batch_gate on a write to BATCH or reset, u_batch_count_gate on a write, a counted cell or
reset). The design has 268 clock gates against 264.

Both modules were proved equal to release 1.2's patched RTL by the module equivalence jobs (run record Module
equivalence, Release 1.3): reg_backend register by register, rf_1r1w_128x64 with free registers, since the one gate
of 1.2 has no partner among the two of 1.3. Each job fails on a faulty candidate. The locked bench passes on the RTL
(8 of 8 items, 13,187 cycles an iteration), and the macro port check now holds each of the 14 macro and read-register
clocks to its own accesses (4 runs).

The synthesized netlist has 61,241 cells against 61,129 for release 1.2's patched RTL (sign-off size check), 112
more. The four new gates (two batch gates, one more for each register file) take 4 cells, and the rest moved with
the synthesis of the changed back end; whole-design counts moved by 150 to 300 cells on unrelated edits in release 1.1.

Power
-----

The power check of the sign-off command was run on the release 1.2 layout, rebuilt from commit f635141, and on the
1.3 layout of its first release run (commit 26df994, whose layout the release rerun at dbf0cd9 rebuilds unchanged). ``make power-shares SIGNOFF_OUT=FOLDER`` sums its per-instance table by
group. The table leaves out the constant macro power that the configuration adds for each macro (7.2 mW in all), so
the groups' shares are of the table's total.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - workload power, sign-off figure (mW)
     - 35.26
     - 34.82
   * - per-instance table total (mW)
     - 28.06
     - 27.62
   * - register file macros, u_cov and u_fac (mW)
     - 1.945 (6.9%)
     - 1.123 (4.1%)
   * - register file clock gates (mW)
     - 0.005 (4 gates)
     - 0.011 (6 gates)
   * - other SRAM macros (mW)
     - 3.450
     - 3.461
   * - spare cells (mW)
     - none
     - 0.001 (910 cells, leakage only)
   * - leakage of all instances (mW)
     - 0.864
     - 0.879

The register file macros take 0.82 mW less, because each port now sees an edge only for its own access. The gates
themselves cost 6 uW more. The rest of the block takes 0.37 mW more in the new layout (its clock tree with the SRAM
taps, repair and spares), so the workload power falls by 0.44 mW. Every figure rests on the typical-only SRAM views and the
activity of the workload bench without cell delays, so all are estimates, and glitch power is left out.
