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
