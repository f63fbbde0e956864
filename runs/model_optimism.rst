Timing models against the routed design
=======================================

``make views`` writes a Liberty model of the func mode at SS, TT and FF, each corner in a session of its own from the
functional constraints without their driving cells, and the port check compares the models' port arcs with the port
budgets. On the routed release layout (1.0) the check passed, yet the models read more margin than the routed design
at SS setup (s_axis_tready 110.3 against 101.8 ps, irq 310.4 against 301.1, m_axis_tready 173.1 against 164.1, the
s_axis inputs 83.1 against 80.6) and at FF hold on every output, by 3.8 to 9.8 ps. An SoC timed with such models
would pass paths that the block fails. The runs below use the release layout's database and parasitics unchanged.

Cause
-----

The model writer takes the constraints' derates into the setup and hold checks of the inputs, but not into the
clock-to-output arcs or the clock tree paths. Two models written in one session, with and without the derates,
differ in the checks of all 205 inputs that have them and in none of the 126 outputs. The late arc of s_axis_tready
gives 361.37 ps at a clock transition of 0 ps and 5.97 fF, while the same session times the path at 379.44 ps, 5%
more:

.. code-block:: text

   208.58 ^ u_ingest.ready_q$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
   288.08 v u_ingest.ready_q$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
   379.44 ^ s_axis_tready (out)

Every output therefore read 5% of its clock-to-output delay fast, 14 to 22 ps at SS setup and 6 to 11 ps at FF hold.

The port check added two faults of its own. It counted the budgets from the mean clock arrival scaled by the
derates, 180.05 and 199.01 ps for clk at SS, but the mean early and mean late arrivals of the registers are 172.64 and
206.41 ps, because early and late timing also differ in pin capacitance and transition. Setup of inputs and outputs
alike read 7.4 ps optimistic from this. The check also read the output tables at the budget's 5 fF, although their
load axis counts the port's own net and the timer adds that pin to the load (5.97 fF on s_axis_tready), which was
worth 2.2 ps there.

The routed report had an offset too. It read the constraints before the parasitics, so the register that its
budgets count from was chosen on unloaded wires. It was an SRAM clock pin (u_bin0.u_macro/clk) whose early arrival
lay 4 ps after the registers' mean, and which shares more of its clock path with the result stream's registers, so
that these took a larger reconvergence credit. The outputs gained 6 ps of setup at SS from it, and m_axis_* 17 ps.

The clock uncertainty is not a cause, since the model carries it only in its minimum period and the check subtracts
that of the constraints. Neither are the parasitics (one SPEF for both) or the corners (one in each session). The
views leave out the clock port's driving cell, as they should, and the models read under the routed run's driving
cells reach the routed figures.

Fix
---

* ``flow/views.tcl`` scales the clock-to-output tables and the clock tree paths of each model by the constraints'
  derates after writing it, the early arcs and min_clock_tree_path by 0.95 and the rest by 1.05, and states this in
  the library's comment. The model's s_axis_tready arc at 0 ps and 5.97 fF now reads 379.44 ps.
* ``flow/views.tcl`` writes the registers' mean early and mean late arrival at clock transitions of 0 to 40 ps. It
  then applies the constraints' driving cell to every input and writes its delay and transition at each data input,
  and the transition and mean arrivals behind it at each clock pin.
* ``flow/port_budgets.tcl`` reads the constraints again on the routed parasitics, as sign-off does, and lists each
  clock's reference register with its early and late arrival at SS and FF.
* ``checks/liberty_ports.py`` counts the budgets from the mean early and mean late arrivals at the same clock transition
  as the arc, and loads each output with its own pin. It then reads each model as the routed run times the block,
  with the driving cells and the reference register of that run, and fails where the slow model's setup or the fast
  model's hold is more than 1 ps more optimistic than the routed figure. The bound covers the rounding of the routed
  report (0.1 ps) and of the tables (0.01 ps), and the clock arrivals taken between transitions 10 ps apart. The
  corrected models come within +0.3 ps of it.

Results
-------

Margins in ps. Before are the release models under the former check against the former routed report, as the
integration guide gives them. After are the corrected models read at the routed run's driving cells and reference
register against the new routed report.

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup at SS, before (model, routed)
     - Setup at SS, after (model, routed)
     - Hold at FF, before (model, routed)
     - Hold at FF, after (model, routed)
   * - s_axis_* inputs
     - 83.1, 80.6
     - 78.7, 79.1
     - 5.5, 17.8
     - 15.6, 15.5
   * - s_axis_tready
     - 110.3, 101.8
     - 88.4, 95.8
     - 67.0, 58.1
     - 52.0, 56.0
   * - m_axis_tready
     - 173.1, 164.1
     - 161.8, 162.6
     - 11.3, 18.2
     - 16.2, 15.9
   * - m_axis_* outputs
     - 224.0, 224.6
     - 199.4, 207.3
     - 43.1, 34.8
     - 28.6, 32.7
   * - irq
     - 310.4, 301.1
     - 287.6, 295.1
     - 72.0, 62.2
     - 56.2, 60.2
   * - reg_req, reg_we, reg_addr, reg_wdata
     - 2,324.0, 2,328.2
     - 2,328.0, 2,328.7
     - 3.8, 13.4
     - 13.2, 13.0
   * - reg_ack, reg_err, reg_rdata
     - 2,234.9, 2,234.4
     - 2,227.2, 2,234.1
     - 61.3, 57.5
     - 54.4, 58.0

The inputs now agree with the routed design to within -0.8 and +0.3 ps. The outputs read 3.6 to 7.9 ps under it,
which is the clock reconvergence credit that the routed run takes for the clock path its outputs share with the
reference register inside the block (7.45 ps on s_axis_tready). No register of the SoC shares that path, so the
models' output margins are the ones to plan with.

The budget check over the SoC's transitions (0 to 40 ps on clocks and inputs, no driving cell) gives these margins on
the corrected models at SS setup and FF hold: s_axis_* inputs 74.7 and 8.0, s_axis_tready 92.3 and 53.6, m_axis_tready
164.6 and 13.8, m_axis_* outputs 203.3 and 30.2, irq 291.6 and 58.0, register inputs 2,321.3 and 9.9, register
outputs 2,228.7 and 55.0. The smallest hold is that of the s_axis inputs in the SS model (7.9 ps). These figures
leave out the routed run's driving cell, whose delay belongs to the budget outside (4.6 ps at m_axis_tready, which
is why that input reads 2 ps over the routed figure here).

The check fails on the release models, every output by 2.0 to 14.5 ps:

.. code-block:: text

   s_axis_*     out  setup     107.0  s_axis_tready              95.8            11.2
   m_axis_*     out  setup     221.8  m_axis_tvalid             207.3            14.5
   irq          out  hold       66.7  irq                        60.2             6.5
   LIBERTY PORTS FAIL: 8 budgets missed, arcs missing or models more optimistic than the routed design

``make liberty-ports-fails`` now also runs it on a copy of the slow model with every setup check of m_axis_tready
5 ps shorter (``tests/cases/check_faults/liberty_optimism.awk``), and requires it to fail there:

.. code-block:: text

   m_axis_*     in   setup     166.8  m_axis_tready             162.6             4.2
     m_axis_* in: setup margin 166.8 ps in the slow model against 162.6 ps routed, 4.2 ps more optimistic
   LIBERTY PORTS FAIL: 1 budgets missed, arcs missing or models more optimistic than the routed design

As a cross-check outside the flow, the corrected models were read into the timer under a small wrapper with BUFx4
on every input, 5 fF on each output and the port delays counted from the routed reference register. It gave
87.5 ps for s_axis_tready, 286.8 for irq and 164.4 for m_axis_tready at SS setup, and 53.7, 57.8 and 14.9 at FF hold,
against 88.4, 287.6, 161.8, 52.0, 56.2 and 16.2 in the check. The wrapper leaves the driving cell's own derate out,
which accounts for the differences of up to 2.6 ps.

Not checked
-----------

The typical model has no routed figure to compare with, so only its budgets are checked. The check cannot see
optimism in an output arc that is smaller than the routed run's reconvergence credit (3.6 to 7.9 ps), and the fault
it was shown to fail on is an input setup check. The models carry the block's derates, so an SoC that also derates
the block's instance times it 5% pessimistic. The release sign-off reports 126.5 ps of output setup at SS for
s_axis_tready, above both the flow's routed figure and the model; that difference was not traced. No sign-off was run
on the new views, and the shift mode remains without a model.
