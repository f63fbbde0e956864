SRAM clock arrival and hold buffers
===================================

Every SRAM is clocked through a clock gate in its wrapper. In releases 1.1 and 1.2 the flow took the gates off the
clock net while the tree was built, then hung each gate on the branch net above its wrapper's read-strobe leaf, at
the depth of the leaf buffers, and drove the macro through a BUFx12f of its own. The macro clock therefore arrived
the gate's and the buffer's delay after the registers around it. The macro views are typical only and ask 50 ps of
hold at every input at every corner, the constraints add 8 ps of uncertainty, and the flow repairs hold to a margin
of 10 ps. A write-data input driven straight from a register then needed 2 to 4 hold buffers.

The figures of release 1.2 come from a rebuild of its commit f635141 (``make eco``), whose flow reports equal those
of the release (setup +23.5 ps at SS, hold +8.5 ps at FF). At FF each macro's late clock arrival (161.9 to 179.3 ps)
lay 37 to 54 ps after the earliest early arrival of the registers that drive its inputs (120.5 to 125.4 ps):

.. code-block:: text

   pin                  drivers  FF late  FF drivers early
   u_bin0.u_macro/clk        98    165.5    120.5
   u_cov.u_macro/wclk        72    178.7    124.7
   u_dict0.u_macro/clk      204    174.7    122.5

Of the 3,153 hold buffers of the 1.2 layout, 1,866 ended at SRAM inputs, counted by ``flow/additions.py`` on the
final netlist.

Fix
---

The register files now have one gate for each port, so eight gates drive eight macro clock pins. The clock tree stage
(``flow/clock_tree.tcl``) still builds the tree without them. It then sizes each gate to ICGx4, which drives the 25 fF
of a macro clock pin alone, places it beside the pin outside the macro's halo, and chooses its tap by trial with
placement parasitics and all four scenes loaded. The candidates are the nets on the path from the read strobe's
branch up to the root. The gate climbs while hold into its port's inputs at FF is under the hold margin, and stops
below the first level where the setup of those inputs or of its own enable falls under ``SRAM_SETUP_MARGIN`` (0 ps at
placement; the repairs after the tree then aim at 10 ps and 5 ps). The levels lie 30 to 70 ps apart, so where a gate
is stopped short of the margin, the tree's nets within ``SRAM_TAP_REACH`` (60 um) of it whose arrival lies between
the two levels are tried as well, latest first. Each trial is listed in ``reports/sram_clock_taps.txt``.

Moving a macro's clock earlier costs its write-side paths (address, data, enables) and the gate's enable as much
setup as it gives the read paths. The dictionary banks bind: their address and ce come from long adder paths, and
u_dict0's gate enable had 44.4 ps at placement one level up and -15.2 ps two levels up.

.. code-block:: text

   gate                         tap                    level  macro_ps drivers_ps   hold_ps  setup_ps enable_ps
   u_dict0.u_macro_gate         clknet_leaf_3_clk          2     241.7     249.1     -21.8      79.0      44.4
   u_dict0.u_macro_gate         clknet_0_clk               3     175.0     255.8      28.3      18.8     -15.2
   u_dict0.u_macro_gate         clknet_2_0__f_clk         2+     201.9     249.1      10.8      43.7      28.0

The taps chosen in the release layout are level 3 for u_bin0, u_bin1, u_cov wclk, u_fac wclk and u_dict0, the last
four on the root net through a buffer halfway, level 1 for u_dict1 and u_fac rclk, and level 0 for u_cov rclk, whose
read address has little setup to give. At FF the late arrivals of u_bin0, u_bin1, u_dict0 and both write clocks now
lie 6 to 23 ps before the earliest early arrival of their drivers. u_fac rclk, u_dict1 and u_cov rclk lie 17 to 33 ps
after them. Most of the 217 buffers left are on write data: 118 at u_dict1, 65 at u_cov and 24 at u_fac.

Results
-------

Each row is a full run of the flow to the final stage on the 1.3 RTL, except the first. Counts are from
``flow/additions.py`` on the netlist of the stage named.

.. list-table::
   :header-rows: 1

   * - Layout
     - Hold buffers, total
     - at SRAM inputs
     - Netlist
   * - release 1.2 (f635141, rebuilt)
     - 3,153
     - 1,866
     - final
   * - taps by a 0 ps lead over the drivers at SS, gate and BUFx12f (working tree, no spares)
     - 2,272
     - 1,128
     - global route
   * - taps by hold at FF, 10 ps setup floor, ICGx4 (working tree, no spares)
     - 1,770
     - 605
     - global route
   * - the same with spares, 0 ps setup floor (6a35909)
     - 2,505
     - 509
     - final
   * - intermediate taps (49efe83)
     - 2,139
     - 182
     - final
   * - a buffer halfway on taps over 60 um (c945be4; the release layout, first release run)
     - 2,277
     - 217
     - final

The buffer of the last row came from the review (design review C5): with bare wires from the root, three gate clock
pins slewed 73 to 84 ps at typical against sign-off's 60 ps, and with the buffer none is above 47.2 ps. The first row
of the 1.3 runs chose taps by clock arrival at SS. At FF the wire from a high tap to the gate beside
the macro does not speed up as the tree buffers do, so a 39 ps lead at SS was about 0 ps at FF, and u_bin1 still
took 78 buffers. Hold slack at FF in the trials is the right measure. The totals also move with the placement: the
hold buffers at register inputs (most at u_ingest.beat_data behind the s_axis input budget, 529 in the last run)
varied by about 450 between runs that did not touch those paths.

``make sram-report`` (``reports/sram_paths.txt``) gives the SRAM paths of the routed design and stops where more
than 930 hold buffers end at SRAM inputs. It was seen to stop with the limit set to 100. Before and after, in the
router's timer with the routed parasitics, func mode (release 1.3: the layout of its release run):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - hold buffers, all / at SRAM inputs
     - 3,153 / 1,866
     - 2,277 / 217
   * - worst SRAM read setup at SS (ps)
     - +561.6 (u_dict1)
     - +592.2 (u_cov)
   * - worst SRAM write setup at SS (ps)
     - +30.4 (u_cov raddr_in)
     - +80.0 (u_dict1 addr_in)
   * - worst hold into SRAM inputs at FF (ps)
     - +17.9
     - +16.3
   * - worst clock gate enable setup at SS (ps)
     - +75.3 (u_dict0)
     - +96.1
   * - worst clock gate enable hold (ps)
     - +54.9
     - +64.6

The write paths came out with more setup than in 1.2 although the macros are clocked earlier, because the repairs
after the tree now see them as critical and size them. u_cov's read address, whose port stays at level 0, gained
from the gate driving the pin without the buffer. All SRAM figures rest on the typical-only macro views and are
estimates.

Not run: a gate-level simulation with delays of the macros' clock paths, and any corner but SS and FF.
