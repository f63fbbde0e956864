Clock gating by load condition
==============================

Release 1.0 had 209 clock gates, for the lane pipelines, the store entries, the beat slots, the pivot registers,
the snapshot quotients, the denominator queue and totals and the dictionary registers. About 2,200 other flops held
their value through a gate (AO32x1 mostly) that reads their own output. 1,556 of them were on the free-running clock:
the read registers of the six memory wrappers (512 bits), the bin power unit's raw totals (216), the dictionary
staging register (96), track_totals (72), the skid buffer (130) and many groups of 4 to 32 bits. About 650 more sat
behind the lane gate (acc_re_q and acc_im_q with 144 bits each, total_re_q, total_im_q, out_re_q and out_im_q). The
six macros' clock pins drew 2.69 pJ a cycle each in their typical views whether accessed or not, and the macros took
31.0 mW of the 57.0 mW that sign-off's power check reported at the workload.

Release 1.1 moves every group that loads on a condition behind a gate of its own, one gate per load condition, and
clocks each macro through a gate on its access enable. The gates of the design are listed in the specification's
section Clock gating.

Groups
------

The 55 new gates bring the design to 264 at three lanes. Each takes scan_en on its test enable, and each group with
a reset value takes its synchronous reset into the enable, so no reset was dropped.

.. list-table::
   :header-rows: 1

   * - Part
     - New gates
     - Groups
   * - memory wrappers
     - 12
     - each macro's clock on its access enable, each read register on read_q
   * - shell and dictionary access
     - 14
     - result stream beat counters and tag, register back end command, answer, loading, pivot floor and cell count,
       front end response, dictionary staging (three), request and peak
   * - engine core, bin power unit, sequencer, passes
     - 17
     - last_q, the two extrema, power_start_round_q, snapshot_magnitude_q, the group and leftover registers, raw totals
       of each lane, track_totals with track_maximum, cell configuration, result header, the step counters of the
       covariance and power passes, the solve's waiting and second fetch
   * - lanes and factor pass
     - 12
     - common term registers, each lane's operand copies, accumulator and result registers, the factor's kept
       reciprocal and held_q

activity_q of each lane runs on the lane clock, which ticks only while it loads, and its reset acts because the lane
gate's enable includes the reset. round_shift_total_q loads in every cycle of the lane clock instead of holding,
since only the cycle after a last term reads it.

Macro gates
-----------

Each wrapper gates its macro's clock with the macro's access enable, ce for the SRAMs and we or re for the register
files, so a macro sees an edge only in a cycle that accesses it. The macro models act only on ce, wen or ren, so the
function does not change, and the read register's gate on read_q takes the macro output only after a read. The flow
takes the six gates off the clock net while the tree is built, then hangs each on the branch above the leaf buffer of
its wrapper's read_q flop, with a BUFx12f between gate and macro, and stops if a wrapper has no read strobe or a
macro has no gate.

Nearly all of the macros' power was clock pin energy in the typical views, drawn on every edge. Of the 31.05 mW at
1.0, 22.95 mW came from the clock pins, 0.13 mW from pin switching, 0.77 mW from leakage and 7.2 mW from the
per-macro estimates of the limits, which no gate changes. The workload's access rates set what is left of the first
term:

.. list-table::
   :header-rows: 1

   * - Macro
     - Accesses in the workload
   * - u_dict0, u_dict1
     - 34.9% each
   * - u_bin0, u_bin1
     - 20.0% and 10.4%
   * - u_cov
     - reads 1.1%, writes 0.7%
   * - u_fac
     - reads 27.5%, writes 0.3%

A layout of the memory and shell changes alone was taken to the final stage and measured by sign-off's power check:

.. list-table::
   :header-rows: 1

   * - Power at the workload (mW)
     - Release 1.0
     - Memory and shell changes
   * - macros
     - 31.0
     - 12.6
   * - registers
     - 13.5
     - 12.7
   * - clock tree
     - 6.2
     - 6.1
   * - combinational
     - 6.2
     - 6.2
   * - total
     - 57.0
     - 37.6

The target is 51.3 mW. The macro figure rests entirely on the typical-only SRAM views and the per-macro estimates, so
the total is an estimate. The register files take one gate for both clock pins, where the design review (S17) asked
for a gate per pin. The review's estimate of the clock pin power is 4.6 mW with one gate and 3.7 mW with two, so about
0.9 mW of the estimate is left there.

Accumulator
-----------

acc_re_q and acc_im_q held through an AO32 inside the one-cycle add loop. They now load through a gate of their own
below the lane gate, enabled by valid_s1b_q alone, and the first term's mask stays inside the loop (design review
S16). Synthesis's view of the loop, with ideal clocks:

.. list-table::
   :header-rows: 1

   * - Loop slack (ps)
     - Real
     - Imaginary
   * - 1.0, through the hold multiplexer
     - +54.9
     - +81.7
   * - accumulator gate alone on 1.0
     - +176.7
     - +196.3
   * - synthesis of the 1.1 RTL at effort max
     - +151.4
     - +154.6

The loop stays one cycle with no timing exception. The lane's result registers (out_re_q, out_im_q, total_re_q,
total_im_q) have a gate of the same depth, enabled by total_ready_q, so the rounding path from the accumulator to
them starts and ends on clocks delayed by the same two gates. The lane testbench (``tests/unit/lane_tb.sv``), which
drives first terms at random in the gaps of a sum, passes on the 1.1 RTL with seeds 1, 2 and 3 when built with
``rtl/clock_gate.sv`` and the gate's cell model ``models/ICGx1_ASAP7_75t_L.v``. The build command in the unit
testbenches' README lacks those two files and fails on the 1.1 RTL.

Enable timing
-------------

A gate checks its enable against its own clock pin, which leads its group's flops (40 to 120 ps in the 1.0 layout at
SS, design review S12), with a setup of 55 to 93 ps against 13 ps for a flop. The enables were therefore taken from
registers through few gates. Where a load also depends on data, the comparison stayed in the data path (dict_peak is
clocked on every accepted write). The enables of diagonal_maximum_q and pivot_minimum_q keep a 16-bit comparison of
two registers, and snapshot_magnitude_q's decodes the issued term's kind and round.

The macro gates take the access enables, which are long: u_dict0's ce comes from u_power.step_q[0] through 19 cells
and had 96.0 ps of slack at the macro pin at 1.0. The review estimated about 45 ps for a gate on the net that drives
the macro's own buffer, which is where the flow now hangs it. Synthesis sees none of this, since its clocks are
ideal. Its own slack estimate of the whole design is missed by 18 ps on the 1.1 RTL, as by 17 ps on the 1.0 RTL.

The skid buffer
---------------

The skid buffer's two 65-bit data registers (out_data and skid_data_q) were first gated and then put back on their
load multiplexers. Both load conditions start at the m_axis_tready input. Behind a gate the port path ends at the
gate's enable, whose clock pin leads the flops, and the input budget of m_axis_tready (+164.1 ps in the 1.0 timing
models) would lose that lead and the gate's longer setup (design review S13). Any register whose load condition
reads an input port stays on its multiplexer.

Synthesis
---------

Whole-design synthesis at 938 ps and SS. Each branch row is that branch alone on the 1.0 RTL. The estimate is
synthesis's own setup slack estimate, missed by the figure given.

.. list-table::
   :header-rows: 1

   * - RTL
     - Cells
     - INVx1
     - AO32x1
     - Flops
     - Clock gates
     - Estimate missed by (ps)
   * - 1.0
     - 68,300
     - 10,562
     - 8,278
     - 16,661
     - 209
     - 17
   * - memories and shell (gating, macro gates, complements, skid buffer gated)
     - 66,575
     - 9,884
     - 7,291
     - 16,661
     - 237
     - 14
   * - engine core units (gating, complements)
     - 67,448
     - 9,977
     - 7,886
     - 16,661
     - 226
     - 18
   * - divider, exponent, denominator (complements only)
     - 67,316
     - 9,318
     - 8,230
     - 16,661
     - 209
     - 18
   * - lanes and factor pass (gating with the accumulator, pending word removed, complements)
     - 66,880
     - 9,834
     - 7,433
     - 16,597
     - 221
     - 16
   * - all merged, default effort
     - 64,268
     - 7,962
     - 6,738
     - 16,597
     - 264
     - 17
   * - release 1.1 RTL (second word's selects added), effort max
     - 60,865
     - 7,546
     - not counted
     - 16,542
     - 264
     - 18

The gate count of the last row is that of the RTL, since synthesis keeps the gates that the RTL instantiates and
adds none. The memories and shell row had 237 gates with the two skid buffer gates, 235 without them. Syntheses
of the final RTL at effort max with other seeds gave 61,230 (seed 2) and 61,299 (seed 1) cells, and three tries
picked 61,230 by its estimate. Whole-design counts moved by 150 to 300 cells on unrelated edits, so each change was
judged on the per-unit counts of the hierarchical synthesis. The 1.0 RTL was not synthesized at effort max, so the
last two rows split the RTL's gain from the effort's only at the default effort (68,300 to 64,268).

Equivalence
-----------

Each changed module was compared with its 1.0 version by the equivalence checker, with each clock gate read as a load
enable, and complemented registers paired in either polarity where a module has them. The jobs are not committed.

Proved: skid_buffer (while it was gated), result_stream, reg_backend, reg_frontend, dictionary_access,
snapshot_ingest, sram_1rw_128x64 and rf_1r1w_128x64 (with the macro models as RTL), sequencer,
amplitude_normalizer, the covariance, power and solve passes at three and four lanes, bin_power_unit at four lanes,
engine_core at four lanes with the bin power unit, reciprocal_unit and denominator_unit (registers paired by name in
either polarity, the latter with scan_en at 0), exponent_unit (registers free), lane_accumulator, lane (with the
hold of round_shift_total_q restored), factor_pass with its gates (before the removal), and the complement steps of
lane, factor_pass and lane_array.

Not proved:

- sram_1rw_256x128 gave no answer with its 32,768-bit macro model. With the macro boxed, the only difference is the
  macro's clock pin, which is the intended change.
- bin_power_unit at three lanes gave no answer, as for 1.0 against its own netlist.
- lane with round_shift_total_q loading in every cycle gave no answer within 313 s.
- The operand and term gating of lane_array was not proved.
- Neither removal can be proved at a module's ports (see the run record Removals in release 1.1).

The locked bench passes on the merged RTL at commit 8a5709a: ``signoff run signoff/doa_engine.toml --only
design,bench`` gave 14 of 14 and 16 of 16 items, all twelve runs passing, with 13,187 cycles an iteration at three
lanes, as at 1.0.

The 1.1 layout
--------------

The release 1.1 layout (the flow at commit 91b2ceb, with the full sign-off run that wrote runs/signoff.csv) holds the
264 gates. The flow's final stage reports each gate's enable slack and the lead of its clock pin over its sinks
(``reports/clock_gates.txt``, written by ``flow/gate_report.tcl``):

.. code-block:: text

   gate                                                              sinks   gate_ps  sinks_ps  lead_ps  setup_ps   hold_ps
   u_core.u_lanes.g_lane\[0\].u_clock_gate.u_icg                       495     120.2     242.8    122.7     191.3     190.2
   u_dict0.u_macro_gate.u_icg                                            1     221.5     289.2     67.7      75.3     123.2
   u_dict0.u_read_gate.u_icg                                           130     193.3     256.7     63.4     491.2     127.3
   264 gates; worst enable setup 75.3 ps, worst enable hold 50.5 ps, largest lead 171.0 ps

The dictionary bank's chip enable is the tightest enable, as design review S12 expected, and it keeps 75.3 ps. Each
SRAM gate hangs on the branch above its wrapper's read strobe, and a buffer of its own drives the macro. The macros
are clocked 275 to 302 ps after the clock port at SS, 30 to 60 ps after their read registers. The gate's delay
moved the macros' clock later against the logic that drives their pins, and the hold buffers that end at SRAM inputs
rose from 1,184 to 1,866 (flow/additions.py on the final netlists, runs/flow_additions.txt for 1.0).

Sign-off's power check gives 35.2 mW at the workload against 57.0 mW for release 1.0, 38% less. The macros fell from
31.05 to 12.59 mW, the registers from 13.52 to 11.33 mW, the clock network from 6.21 to 5.72 mW and the
combinational logic from 6.23 to 5.58 mW. The macros' figure rests on their typical-only views, and every figure here
is an estimate for that reason.

The accumulators close in one cycle with no exception, but the accumulator report's worst slack fell from +138.6 ps
at 1.0 to +55.1 ps (lane 0, acc_re_q[1] to acc_re_q[42]), against the +151.4 ps that synthesis estimated with ideal
clocks. The worst path runs through a chain of AO21 and AO331 cells of the add. Its cause was not traced.

Not run
-------

- The macros' setup and hold and the power rest on typical-only SRAM views and are estimates.
- No gate-level simulation with delays, so glitch power is left out of the power figure.
- The cause of the lower accumulator slack in the 1.1 layout was not traced.
