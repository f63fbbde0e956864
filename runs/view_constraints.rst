Constraints of the hand-off views
=================================

The hand-off views carry the block's constraints for the func and shift modes, which the integrator reads with the
views' netlist and SPEF. Up to release 1.1, ``make views`` copied ``constraints/doa_engine_func.sdc`` and
``constraints/doa_engine_shift.sdc`` into the views unchanged. Both files source the sign-off command's SDC helper
from its installation (``/opt/signoff/sdc.tcl``) and take the clock and reference register of every port delay from
``at_mean_arrival``. They propagate the clocks only where the variable ``::clock_tree_built`` is set, which only the
flow sets. The runs below use the routed database of the main build, made by ``make views`` on commit f9679b1
(``12_final.odb`` with sha256 946a4e24..., ``12_final.spef`` 0ede209c...), copied into a build folder of its own, and
the scripts of this record on top of that commit.

Cause
-----

An integrator's timer has neither the helper nor the variable. Read with the kit's Liberty, the views' netlist and
SPEF, and nothing else, both copied files stop at their ``source`` line:

.. code-block:: text

   VIEW TIMING FAIL: doa_engine_func.sdc line 32 reads /opt/signoff/sdc.tcl, a file outside the views
   VIEW TIMING FAIL: doa_engine_shift.sdc line 32 reads /opt/signoff/sdc.tcl, a file outside the views

Where the helper happens to be installed, the files read, but the clocks stay ideal and ``at_mean_arrival`` then
gives ``-clock clk`` alone, so every port delay counts from the ideal clock edge instead of the mean arrival at the
registers. The port slacks then read 8 to 51 ps more optimistic than the block's own constraints on the routed design
(s_axis_* inputs 91.8 against 66.7 ps of setup and 30.3 against 8.9 ps of hold in the func mode). The only port
figure that came out lower was reg_* output hold, by 0.1 ps.

Fix
---

``flow/view_sdc.tcl`` loads the routed database and its SPEF in the router, sets up both modes and all four scenes as
the flow does, and reads each mode's constraints again with the helper. It then writes each file again as plain SDC:

* the clock tree branch as taken, ``set_propagated_clock [all_clocks]``
* every variable that ``at_mean_arrival`` set, as the ``get_pins`` of the register that the helper chose, and each
  ``{*}$core`` as ``-clock clk -reference_pin $core``
* the derate loop over the three SRAMs unrolled into six lines
* no ``source``, no proc, and no branch on a variable

Comments, the order by clock and interface, and the ``set_driving_cell`` lines stay as they are. A comment above each
reference register gives its distance from the mean arrival. The script stops if a command line of the result still
names a proc or file of the helper. It then reads both views back into modes of their own and compares the
timer's own ``write_sdc`` of each view with that of the block's file, and stops if the two differ. Both agree line
for line on this database. The func view now holds:

.. code-block:: text

   # snapshot stream, west edge
   # port delays on clk count from this register, 0.24 ps from the mean arrival of 228.8 ps at SS and 137.5 ps at FF
   set core [get_pins {u_core.u_reader.values_q\[734\]$_DFF_P_/CLK}]
   set snapshot_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser[*]}]
   set_input_delay -clock clk -reference_pin $core -max 610 $snapshot_in
   set_input_delay -clock clk -reference_pin $core -min 0 $snapshot_in
   ...
   # register port, south edge
   # port delays on reg_clk count from this register, 2.04 ps from the mean arrival of 105.8 ps at SS and 64.3 ps at FF
   set host [get_pins {u_reg_frontend.addr_q\[0\]$_DFF_P_/CLK}]

The parasitics are read into the func scenes alone before the constraints are read again, as for
``views/port_budgets.txt``, so that both choose the same registers. The helper ranks the registers over every scene,
and the shift scenes then have no parasitics. With all four scenes annotated it chooses u_core.quotients_q[405]
(0.07 ps from the mean) and u_reg_frontend.wdata_q[30] (0.77 ps) instead. The early arrivals of the two reg_clk
registers differ by 1.4 ps at SS, so the views would no longer give the port slacks of the hand-off. The same session
writes the block's port slacks in the shift mode (``views_work/port_budgets_shift.txt``), in the format of
``views/port_budgets.txt``, after it has annotated the shift scenes too.

The check
---------

``checks/view_timing.tcl`` reads only the kit's Liberty at SS and FF, ``views/doa_engine.v``,
``views/doa_engine.spef`` and the two view SDC files. While the constraints are read, ``source`` and ``open`` refuse
any file outside the views, and an error or a constraint that matches nothing fails the check. It reports the worst
port slack of each group of the port budgets, setup at SS and hold at FF, for inputs and outputs. The check runs in
two timers:

* in the router, which wrote the block's reports, where every slack must equal that of ``views/port_budgets.txt``
  (func) and of ``views_work/port_budgets_shift.txt`` (shift) within 0.1 ps
* in OpenSTA (``sta``), as an integrator reads the views, where the files must read cleanly and the slacks are
  listed beside the block's but not held to them, for the reasons under Unchecked

``make views`` runs it (``views_work/view_timing.ok``), and ``make view-timing`` prints its tables, for which
``make checks`` and so ``make signoff`` run it. On this database the router took 22 s and OpenSTA about 4.5 minutes
with 4 threads, most of it reading the SPEF for four scenes and the first timing update.

.. list-table:: Worst port slack (ps), the views in the router against the block's own constraints
   :header-rows: 1

   * - Mode
     - Ports
     - Dir
     - Setup at SS, views
     - Setup at SS, block
     - Hold at FF, views
     - Hold at FF, block
     - Setup and hold in OpenSTA
   * - func
     - s_axis_*
     - in
     - 66.7
     - 66.7
     - 8.9
     - 8.9
     - 66.6, 9.0
   * - func
     - s_axis_*
     - out
     - 67.6
     - 67.6
     - 63.4
     - 63.4
     - 99.9, 81.6
   * - func
     - m_axis_*
     - in
     - 133.9
     - 133.9
     - 11.5
     - 11.5
     - 137.7, 11.5
   * - func
     - m_axis_*
     - out
     - 267.4
     - 267.4
     - 27.9
     - 27.9
     - 299.6, 46.2
   * - func
     - reg_*
     - in
     - 2210.1
     - 2210.1
     - 12.9
     - 12.9
     - 2209.9, 12.9
   * - func
     - reg_*
     - out
     - 2313.8
     - 2313.8
     - 39.4
     - 39.4
     - 2314.1, 44.6
   * - func
     - irq
     - out
     - 310.9
     - 310.9
     - 57.4
     - 57.4
     - 343.1, 75.6
   * - shift
     - s_axis_*
     - in
     - 4738.7
     - 4738.7
     - 8.9
     - 8.9
     - no path
   * - shift
     - s_axis_*
     - out
     - 4739.6
     - 4739.6
     - 63.4
     - 63.4
     - no path
   * - shift
     - m_axis_*
     - in
     - 4615.9
     - 4615.9
     - 11.5
     - 11.5
     - no path
   * - shift
     - m_axis_*
     - out
     - 4749.4
     - 4749.4
     - 27.9
     - 27.9
     - no path
   * - shift
     - reg_*
     - in
     - 4710.1
     - 4710.1
     - 12.9
     - 12.9
     - 4709.9, 12.9
   * - shift
     - reg_*
     - out
     - 4813.8
     - 4813.8
     - 39.4
     - 39.4
     - 4814.1, 58.6
   * - shift
     - irq
     - out
     - 4747.9
     - 4747.9
     - 57.4
     - 57.4
     - no path

.. code-block:: text

   VIEW TIMING PASS: 28 port slacks of the views within 0.1 ps of the block's constraints, largest difference 0.049 ps
   VIEW READ PASS: both views read cleanly; 23 of the port slacks differ from the block's by more than 0.1 ps in this timer

The largest difference is the rounding of the block's reports to 0.1 ps.

The check on a faulty view
--------------------------

``make view-timing-fails`` puts the line ``source /opt/signoff/sdc.tcl`` back into a copy of the func view
(``tests/cases/check_faults/view_sdc.sed``) and runs the check on it in both timers. Each must fail on that line and
for that reason, and both do:

.. code-block:: text

   the view timing check in router fails as it should on .../views_work/view_sdc_fault/doa_engine_func.sdc:
   VIEW TIMING FAIL: doa_engine_func.sdc line 32 reads /opt/signoff/sdc.tcl, a file outside the views
   the view timing check in opensta fails as it should on .../views_work/view_sdc_fault/doa_engine_func.sdc:
   VIEW TIMING FAIL: doa_engine_func.sdc line 32 reads /opt/signoff/sdc.tcl, a file outside the views

The refusal of ``source`` is what catches it. The same copy read with the refusal taken out of the script passes in
the router with all 28 slacks equal, because the helper is installed on this machine and the copy's constraints are
unchanged.

Unchecked
---------

OpenSTA 3.1.0 times the views differently from the router in three ways, so its slacks are not compared:

* An output delay with ``-reference_pin`` counts from the reference register's late arrival for setup and its early
  arrival for hold, without a reconvergence credit, where the router takes the early arrival for setup and the late
  one for hold, with the credit. The clk-domain outputs read 32 ps more setup and 18 ps more hold slack in OpenSTA
  (irq 343.1 against 310.9 ps at SS), and the register port's outputs 0.3 and 5.2 ps more, since their clock paths
  share more with the reference. OpenROAD gave the same irq setup slack, 343.1 ps, in a trial on the func view.
* With scan_en held at 1 in the shift mode, OpenSTA reports the unconditional CLK to GCLK arc of the kit's clock gate
  (ICGx5p33DC_ASAP7_75t_L) as disabled by the constant, which leaves only its falling arcs. The clk reference register
  sits behind such a gate, so it has no rising arrival, and every clk-domain port of the shift view has no timed path
  in OpenSTA. The register port, on ungated reg_clk registers, is timed.
* The worst m_axis_tready setup path ends at another register in OpenSTA (137.7 against 133.9 ps).

OpenSTA also drops a ``set_load`` that is read before the mode's scenes are defined, so the check defines them first.
An integrator's script needs the same order. The typical corner and hold at SS were not timed on the views.

Release 1.3
-----------

The views' constraints of release 1.3 are written in two passes, first in the router and then in OpenSTA 3.1.0, so
that neither timer reads more slack at a port than the block's own constraints give. They were made and checked on two
layouts, each copied into a build folder of its own, by the rules of this record's Makefile with 4 threads
(``make view-timing`` with ``FLOW_BUILD`` at the copy and ``-o`` on its ``12_final.odb``):

* the ECO layout of release 1.2, rebuilt from commit f635141 with ``make eco`` (8 threads, as committed), whose flow
  reports give +23.5 ps of setup at SS and +8.5 ps of hold at FF, as the runs table lists for that commit
* the release 1.3 layout of the main build (``12_final.odb`` with sha256 7e4833d0..., ``12_final.spef`` 2147cead...)

The 1.2 views were also read in OpenSTA with the check of this record.

Cause
~~~~~

OpenSTA read both 1.2 views cleanly, but 19 of the 28 port figures and 279 single ports failed the new rule. There were
three causes.

Output delays with ``-reference_pin`` are timed differently. For setup the router takes the reference register's early
arrival and credits the clock path that the register shares with the port's own register. OpenSTA takes the late
arrival and gives no credit, and for hold it does the reverse. On irq at SS the difference is the register's spread of
40.2 ps (208.6 to 248.8 ps) less the credit of 8.0 ps:

.. code-block:: text

   router:
      2.98 1146.64 ^ u_core.u_reader.values_q[734]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    -28.00 1118.64   clock uncertainty
      7.99 1126.63   clock reconvergence pessimism
           310.60   slack (MET)
   OpenSTA:
      3.81 1186.91 ^ u_core.u_reader.values_q[734]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    -28.00 1158.91   clock uncertainty
      0.00 1158.91   clock reconvergence pessimism
           342.86   slack (MET)

In the shift mode scan_en is held at 1, and it reaches the SE pin of every clock gate. OpenSTA then disables the
unconditional CLK to GCLK arc of the ASAP7 gate, which leaves only the conditional falling arc:

.. code-block:: text

   u_core.u_reader.g_lane[2].g_value[6].u_value_gate.u_icg CLK GCLK constant SE=1

The reference register of the clk ports sits behind such a gate, as do 11,379 of the 16,566 registers. None of them gets
a rising edge in OpenSTA, so every clk port that counts from the reference register had no timed path. The ports
whose own registers are gated (m_axis_tuser, scan_in[0] to scan_in[6], five scan_out bits, reg_err and reg_rdata)
had none for that reason as well.

The third difference lies in the delay calculation and not in the constraints. The router times the inputs of one
gate that carry the same signal as switching together, and OpenSTA times them one by one. The block's worst
m_axis_tready setup path crosses AO33x2 _093894_, whose A1 and B1 both take net2270, and the router adds 10.7 ps to
that arc. OpenSTA's worst path ends at u_result.u_skid.skid_data_q[2] with 138.3 ps, where the router gives 134.2 ps at
u_result.u_skid.out_data[50]. Timed port by port, 752 of the 1,308 port figures of the rebuilt 1.2 layout (setup at SS
and hold at FF, both modes) read more slack in OpenSTA than with the block's constraints. Three of them differ by more
than 1 ps, all through such a gate:

.. list-table:: Port figures that read more than 1 ps more slack in OpenSTA (ps)
   :header-rows: 1

   * - Layout
     - Mode
     - Port
     - Setup, block
     - Setup, OpenSTA
     - Gate with two inputs on one net
   * - 1.2
     - func
     - m_axis_tready
     - 134.24
     - 138.27
     - AO33x2 _093894_ (A1, B1)
   * - 1.2
     - shift
     - m_axis_tready
     - 4616.23
     - 4620.27
     - AO33x2 _093894_ (A1, B1)
   * - 1.2
     - shift
     - rst_n
     - 4009.43
     - 4016.63
     - AO221x1 eco__090947_ (A1, A2)
   * - 1.3
     - shift
     - rst_n
     - 4097.68
     - 4108.74
     - AO332x1 _083218_ (A2, A3)

rst_n belongs to no port group, so the group figures never showed it. In trial runs of the router with that model
turned off, the two timers agreed on every port figure of the 1.2 views within 0.15 ps (-0.14 to +0.15 ps), and the 1.3
rst_n figure came within 0.2 ps of OpenSTA's. The remaining differences come from the delay calculation itself,
mostly at the input ports, where the router gives part of the driving cell's delay to the port's wire and OpenSTA
keeps all of it in the cell. On the 1.3 layout 909 figures read higher in OpenSTA, by at most 0.43 ps apart from
rst_n (m_axis_tready setup, 0.37 ps of it at AO32x1 _091791_, whose A2 and A3 share a net).

Fix
~~~

``flow/view_sdc.tcl`` now writes three things differently.

* Output delays count from the clock edge without a reference pin. Each port's value is its budget moved by the
  difference between its slack with the block's constraints and its slack in a draft with the unmoved budget, for
  setup at SS and for hold at FF. Values are rounded to 0.01 ps on the pessimistic side, and ports that share a value
  share a line. Input delays keep the reference register, since both timers time them alike.
* In the shift view the case analysis is set on the SE pins of the scan flops instead of on scan_en. The clock gates'
  SE pins are left free, so OpenSTA passes the rising edge through them. scan_en is then timed to the gates against its
  own port delays (3,427 ps of setup and 75 ps of hold in both timers on the 1.2 layout). The spare flops of release
  1.3 are left out, because their SE pins are tied low. With them in, OpenSTA warned on each of the 70 spare flops that
  the constant differs from the case value.
* After writing, the script reads both views back into modes of their own and times every port in the router. It stops
  if any port that the block's constraints time differs from them by more than 0.02 ps. Both views came within
  0.010 ps. The ports that the block's constraints leave untimed in the shift mode (scan_en and test_mode) are
  written into ``views_work/port_budgets_shift.txt`` for the check, and every port's slack with the block's
  constraints into ``views_work/port_slacks.txt``.

The output values hold only at the corner that each check uses. At FF the clock arrives about 80 ps sooner than at SS,
so at FF setup and at SS hold the output ports of the views read more slack than the block's constraints give. The
router gave these figures on the views of the rebuilt 1.2 layout before the OpenSTA pass (worst slack in ps):

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup at FF, views
     - Setup at FF, block
     - Hold at SS, views
     - Hold at SS, block
   * - s_axis_* out
     - 263.6
     - 177.7
     - 224.2
     - 128.0
   * - m_axis_* out
     - 467.7
     - 381.7
     - 165.7
     - 69.5
   * - reg_* out
     - 2435.4
     - 2392.4
     - 129.0
     - 84.6
   * - irq out
     - 506.6
     - 420.7
     - 224.8
     - 128.5

The inputs give the block's figures at both corners. The shift mode shows the same offsets. A generated clock on the
reference register would follow each corner, but OpenSTA took that clock's latency from the FF scene while timing at SS.

The router's views go into ``views_work/router/``. ``flow/view_sdc_sta.tcl`` then reads them in OpenSTA with the kit's
Liberty, ``views/doa_engine.v`` and ``views/doa_engine.spef`` alone, as the check does, and times every port of both
modes, setup at SS and hold at FF. Where OpenSTA reads more slack than ``views_work/port_slacks.txt`` gives, the port is
moved by the difference rounded up to 0.01 ps: an input or output ``-max`` delay up, a ``-min`` delay down, and the
``set_max_delay`` bound down for the func ports that have one instead (rst_n, reg_rst_n, scan_in and scan_out). The
moved lines go into a section of their own at the end of each view, with the reason, and ports moved to the same value
share a line. A port with delays on two clocks (reg_rst_n in the shift view of the 1.2 layout) is moved on both, with
``-add_delay``. The script reads each port's delays from OpenSTA's own ``write_sdc``. That command writes the mode of
the command scene and not the one that ``set_mode`` chose, so the script sets the scene first and stops if the clock
period written differs from the view's. It also stops where a port that the block's constraints time has no path in
OpenSTA, or has no delay of its own to move. Before renaming the views into ``views/``, it reads them back into modes of
their own and stops unless every moved port lies within 0.01 ps of its expected slack and at most 0.001 ps above the
block's. The end of the 1.3 func view:

.. code-block:: text

   # ports moved for OpenSTA
   # The router that timed the block treats the inputs of one gate that share a net as switching together, while
   # OpenSTA times them one at a time and can read more slack on such a path. The two delay calculations also differ
   # by a fraction of a picosecond. Each port below is moved by the slack that OpenSTA reads above the block's own
   # constraints, rounded up to 0.01 ps, so that neither timer reads more slack at a port than those constraints give.
   set_input_delay -clock clk -reference_pin $core -max 420.42 [get_ports {m_axis_tready}]
   ...
   set_max_delay -ignore_clock_latency 937.94 -to [get_ports {scan_out[2] scan_out[7]}]
   ...
   set_output_delay -clock clk -max 192.44 [get_ports {m_axis_tdata[42]}]

The rule of ``flow/Makefile`` that writes the views' constraints runs ``flow/view_sdc.tcl`` in the router and then
``flow/view_sdc_sta.tcl`` in ``sta``. It now also depends on ``views/doa_engine.v`` and ``views/doa_engine.spef``.

The check
~~~~~~~~~

``checks/view_timing.tcl`` holds every port group's worst slack in the views to the block's own in both timers. A view
may read less slack than the block but not more: at most 0.1 ps more in the router, which wrote the block's reports
with that rounding, and at most 1 ps more in OpenSTA (COMPARE at 0, as ``make views`` runs it). A group that the block
times must have a path, and in both timers every port that the block's constraints time in the shift mode, setup at
SS or hold at FF, must have a path in the shift view. A block report without the list of untimed ports fails the
check.

On the rebuilt 1.2 layout the new views pass in both timers. OpenSTA's figures now lie at or below the block's, and
the router's figures equal the block's except m_axis_* input setup, which reads 130.2 ps (func) and 4612.2 ps (shift),
4.0 ps below the block's, because m_axis_tready was moved for OpenSTA.

.. code-block:: text

   VIEW TIMING PASS: 28 port slacks of the views at most 0.1 ps above the block's constraints (largest excess 0.040 ps),
   and each of the 333 ports of the shift view timed where the block's constraints time it
   VIEW TIMING PASS: 28 port slacks of the views at most 1.0 ps above the block's constraints (largest excess 0.034 ps),
   and each of the 333 ports of the shift view timed where the block's constraints time it

The largest excesses are the rounding of the block's reports to 0.1 ps. On the 1.2 views the check fails in OpenSTA as
it should, on 19 group figures and on 279 single ports of the shift view, and passes in the router (largest excess
0.047 ps):

.. code-block:: text

   VIEW TIMING FAIL: func s_axis_* out setup: 99.6 in the views, 67.3 in the block's constraints
   VIEW TIMING FAIL: func irq out setup: 342.9 in the views, 310.6 in the block's constraints
   VIEW TIMING FAIL: shift s_axis_* in setup: - in the views, 4739.0 in the block's constraints
   VIEW TIMING FAIL: shift m_axis_tready: no setup path in the views, one with the block's constraints

.. list-table:: Worst port slack (ps) in OpenSTA on the rebuilt 1.2 layout, the 1.2 views and the new ones
   :header-rows: 1

   * - Mode
     - Ports
     - Dir
     - Setup, block
     - Setup, 1.2
     - Setup, new
     - Hold, block
     - Hold, 1.2
     - Hold, new
   * - func
     - s_axis_*
     - in
     - 67.0
     - 66.9
     - 66.9
     - 8.9
     - 9.0
     - 8.9
   * - func
     - s_axis_*
     - out
     - 67.3
     - 99.6
     - 67.3
     - 63.5
     - 81.8
     - 63.5
   * - func
     - m_axis_*
     - in
     - 134.2
     - 138.3
     - 134.2
     - 11.1
     - 11.1
     - 11.1
   * - func
     - m_axis_*
     - out
     - 267.0
     - 299.3
     - 267.0
     - 28.0
     - 46.3
     - 28.0
   * - func
     - reg_*
     - in
     - 2210.0
     - 2209.9
     - 2209.9
     - 12.9
     - 12.9
     - 12.9
   * - func
     - reg_*
     - out
     - 2313.2
     - 2313.5
     - 2313.2
     - 39.4
     - 44.6
     - 39.4
   * - func
     - irq
     - out
     - 310.6
     - 342.9
     - 310.6
     - 57.5
     - 75.7
     - 57.5
   * - shift
     - s_axis_*
     - in
     - 4739.0
     - no path
     - 4738.9
     - 8.9
     - no path
     - 8.9
   * - shift
     - s_axis_*
     - out
     - 4739.3
     - no path
     - 4739.3
     - 63.5
     - no path
     - 63.5
   * - shift
     - m_axis_*
     - in
     - 4616.2
     - no path
     - 4616.2
     - 11.1
     - no path
     - 11.1
   * - shift
     - m_axis_*
     - out
     - 4749.0
     - no path
     - 4749.0
     - 28.0
     - no path
     - 28.0
   * - shift
     - reg_*
     - in
     - 4710.0
     - 4709.9
     - 4709.9
     - 12.9
     - 12.9
     - 12.9
   * - shift
     - reg_*
     - out
     - 4813.2
     - 4813.5
     - 4813.2
     - 39.4
     - 58.9
     - 39.4
   * - shift
     - irq
     - out
     - 4747.6
     - no path
     - 4747.6
     - 57.5
     - no path
     - 57.5

Results on the release 1.3 layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the 1.3 layout the OpenSTA pass moved 909 port figures, 446 in the func view and 463 in the shift view. All but
three moved by at most 0.23 ps. The three were rst_n setup in the shift mode (11.07 ps) and m_axis_tready setup
(0.42 ps in func, 0.43 ps in shift). In the router the group figures of the views lie up to 0.5 ps below the block's
(m_axis_* input setup, 4667.2 against 4667.7 ps in shift), and in OpenSTA within 0.1 ps of them. Both timers pass:

.. code-block:: text

   909 port slacks moved
   moved views: every moved port at most 0.001 ps above the block's slack in OpenSTA (largest excess 0.0005 ps)
   VIEW TIMING PASS: 28 port slacks of the views at most 0.1 ps above the block's constraints (largest excess 0.038 ps),
   and each of the 333 ports of the shift view timed where the block's constraints time it
   VIEW TIMING PASS: 28 port slacks of the views at most 1.0 ps above the block's constraints (largest excess 0.033 ps),
   and each of the 333 ports of the shift view timed where the block's constraints time it

.. list-table:: Worst port slack (ps) on the release 1.3 layout, the block's constraints and the views in both timers
   :header-rows: 1

   * - Mode
     - Ports
     - Dir
     - Setup, block
     - Setup, router
     - Setup, OpenSTA
     - Hold, block
     - Hold, router
     - Hold, OpenSTA
   * - func
     - s_axis_*
     - in
     - 28.0
     - 28.0
     - 28.0
     - 28.0
     - 28.0
     - 28.0
   * - func
     - s_axis_*
     - out
     - 80.8
     - 80.8
     - 80.8
     - 60.9
     - 60.8
     - 60.9
   * - func
     - m_axis_*
     - in
     - 185.7
     - 185.3
     - 185.7
     - 27.4
     - 27.4
     - 27.3
   * - func
     - m_axis_*
     - out
     - 246.1
     - 245.9
     - 246.1
     - 29.4
     - 29.4
     - 29.4
   * - func
     - reg_*
     - in
     - 2332.7
     - 2332.7
     - 2332.7
     - 12.4
     - 12.4
     - 12.4
   * - func
     - reg_*
     - out
     - 2269.8
     - 2269.7
     - 2269.8
     - 47.2
     - 47.2
     - 47.2
   * - func
     - irq
     - out
     - 320.9
     - 320.7
     - 320.9
     - 47.5
     - 47.5
     - 47.5
   * - shift
     - s_axis_*
     - in
     - 4700.0
     - 4700.0
     - 4700.0
     - 28.0
     - 28.0
     - 28.0
   * - shift
     - s_axis_*
     - out
     - 4752.8
     - 4752.8
     - 4752.8
     - 60.9
     - 60.8
     - 60.9
   * - shift
     - m_axis_*
     - in
     - 4667.7
     - 4667.2
     - 4667.7
     - 27.4
     - 27.4
     - 27.3
   * - shift
     - m_axis_*
     - out
     - 4728.1
     - 4727.9
     - 4728.1
     - 29.4
     - 29.4
     - 29.4
   * - shift
     - reg_*
     - in
     - 4832.7
     - 4832.7
     - 4832.7
     - 12.4
     - 12.4
     - 12.4
   * - shift
     - reg_*
     - out
     - 4769.8
     - 4769.7
     - 4769.8
     - 47.2
     - 47.2
     - 47.2
   * - shift
     - irq
     - out
     - 4757.9
     - 4757.7
     - 4757.9
     - 47.5
     - 47.5
     - 47.5

The check on faulty views
~~~~~~~~~~~~~~~~~~~~~~~~~

``make view-timing-fails`` was run on the new views of both layouts. The faulty copy made with
``tests/cases/check_faults/view_sdc.sed`` still fails in both timers at line 32, because it reads
/opt/signoff/sdc.tcl. Two more faulty inputs were checked by hand on the rebuilt 1.2 layout, with the commands of
``checks/checks.mk``:

* The router's views without the OpenSTA pass (``views_work/router/``) pass in the router (largest excess 0.040 ps)
  and fail in OpenSTA on m_axis_* input setup, 138.3 against 134.2 ps (func) and 4620.3 against 4616.2 ps (shift).
* A copy of the func view with irq's ``-max`` output delay 0.5 ps smaller (157.88 ps) fails in the router and passes
  in OpenSTA, where 0.469 ps lies inside the 1 ps allowed:

.. code-block:: text

   VIEW TIMING FAIL: func irq out setup: 311.1 in the views, 310.6 in the block's constraints

The stops of ``flow/view_sdc_sta.tcl`` were seen to fire on two faulty copies of the script, run on the rebuilt 1.2
layout. Without the scene set before ``write_sdc``, it stops at the func mode:

.. code-block:: text

   VIEW SDC FAIL: write_sdc in the func mode gave another mode's constraints

With the port delays written unmoved, the read-back stops on 744 of the 752 moved figures. The other eight are the six
``set_max_delay`` bounds, which that copy still moved, and two figures whose excess lay within the 0.001 ps allowed:

.. code-block:: text

   VIEW SDC FAIL: m_axis_tready setup in the moved func view: 138.273499 ps, expected 134.233 ps

In trial runs of the router on the finished views of both layouts, no port figure of either mode lay above the
block's, and each moved port read lower by its move (rst_n setup in the shift mode 7.20 ps lower on the 1.2 layout and
11.07 ps lower on the 1.3 layout).

Each layout took about 15 minutes for ``make view-timing`` with 4 threads: 2 minutes in the router for the views'
constraints, 8.5 minutes in OpenSTA for the second pass, most of it timing each of the 333 ports of each mode on its
own, and 3.5 minutes for the check.

Not run
~~~~~~~

Sign-off was not run on either layout, so the release 1.2 sign-off figures of +25.1 ps and +6.6 ps were not repeated on
the rebuild. Of the hand-off views only the constraints, the netlist and SPEF copies and the port budgets were made, and
``make views`` was not run as a whole. The release 1.1 layout's views were not made with the new scripts. The check
compares port groups, so the single ports are held to the block's figures only by the flow's own two passes and, in the
router, by the trial runs above. FF setup and SS hold are not held by the check. At those corners the output ports of
the views read more slack than the block's constraints give, as listed under Fix. The typical corner was not timed on
the views, and OpenROAD's own timer was not tried on them.