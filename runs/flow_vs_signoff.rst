Final timing against sign-off
=============================

The flow repairs hold to a margin of 10 ps (HOLD_MARGIN) after the tree and again at global route, yet the sign-off
of the routed design measured +3.6 ps at FF, while its setup at SS came out 6 ps better than the flow's final report.
Both were traced on the base layout (edcda85), timed with sign-off's slack check (``--only slack``) beside the flow's
own report. The worst hold path is the same in both, from u_core.u_access.staging_q[41] into u_dict1.u_macro/wd_in[41]:

.. list-table::
   :header-rows: 1

   * - Reading of the worst hold at FF
     - Slack (ps)
   * - global-route estimate, after the repair there
     - +10.0
   * - routed, the router's own extraction (the flow's final report)
     - +5.2
   * - routed, sign-off's parasitics in the flow's timer
     - +4.2
   * - sign-off
     - +3.6

Most of the margin, about 5 ps, is lost between the global-route estimate and the routed wires, and no stage repaired
hold after routing. The rest comes from the extraction. Sign-off extracts with OpenROAD's extractor and the platform's
rules (``rcx_patterns.rules``, one model) after setting the cut resistances of V1 to V9, while the final stage used
the router's own extractor on the same rules. On the same wires the router's extraction reads 10% more capacitance in
all (14% on the median net over 0.1 fF), which costs 5 ps of setup and shifts the clock arrivals enough to move hold by
1 ps. The sign-off SPEF read into the flow's session gave +30.2 ps setup and +4.2 ps hold, against +31.5 and +3.6 at
sign-off; that last 0.7 to 1.3 ps lies in the timers, mostly in the delay of the driving cell at the clk port.

Reading the SPEF once with both corners loaded was not a cause here. The kit has one set of extraction rules, and
sign-off's SS, TT and FF files are identical, so a file for each corner changes nothing. Fill is not either: the
fillers carry only the rails, and sign-off reads the same DEF. The derates are those of the SDC in both.

The flow now does what sign-off does, and repairs hold on the routes:

* the final stage writes the DEF, extracts it with OpenROAD as sign-off does (``flow/extract.tcl``, cut resistances
  included) and reads that SPEF for each scene with ``read_spef -corner`` before the reports (``flow/final_timing.tcl``);
* a stage after detailed routing (``make hold_eco``, ``flow/hold_eco.tcl``) extracts the routed design the same way,
  repairs hold to HOLD_MARGIN on it with footprint-matched sizing and new buffers only, places these in the gaps with
  every other cell locked, strips the wires of the nets it touched and routes them again.

On the layout with the re-ordered scan chains the repair on the routes reported 8 endpoints with hold violations,
inserted 185 buffers and routed 355 nets again, with no routing fault and no change in setup. The extraction adds about 40 s
to each of the two stages.

.. list-table::
   :header-rows: 1

   * - Layout
     - Figure (ps)
     - Flow, final stage
     - Sign-off
   * - base (edcda85), router's extraction
     - setup at SS, func
     - +25.1
     - +31.5
   * -
     - setup at SS, shift
     - +717.1
     - +723.3
   * -
     - hold at FF, func
     - +5.2
     - +3.6
   * -
     - hold at FF, shift
     - +5.2
     - +3.6
   * - scan by leaf, sign-off's extraction, hold repair on the routes (be81067)
     - setup at SS, func
     - +29.2
     - +29.3
   * -
     - setup at SS, shift
     - +720.2
     - +720.2
   * -
     - hold at FF, func
     - +12.3
     - +12.4
   * -
     - hold at FF, shift
     - +12.3
     - +12.4

The same flow with the scan_out fault of the reorder mended (8fe741e, ``hold_buffers.rst``) gave +28.1 ps setup at
SS in func, +716.5 ps in shift, and +12.9 ps hold at FF in both modes, after 182 buffers from the repair on the
routes, which read +7.7 ps before it. Sign-off's slack check was not run on that layout, because the machine had
under 25 GB free at the time. The fault moved one inverter at a chain's end and does not bear on the comparison.

The shift mode's setup is the register port crossing (u_reg_frontend.wdata_q into u_reg_backend.command_wdata_q)
under its bound of 938 ps. Its hold worst is the same SRAM input as the func mode's, since the scan inputs are timed
in both modes. Sign-off's lines for the be81067 layout:

.. code-block:: text

    setup/func/SS   0.029278 ns, u_core.u_covariance.pair_bank$_DFF_P_/QN to u_core.u_scale.partial_re_q[53]$_DFF_P_/D
    hold/func/FF    0.012391 ns, u_core.u_bin_power.write_word[44]$_DFF_P_/QN to u_bin1.u_macro/wd_in[44]
    setup/shift/SS  0.72022 ns, u_reg_frontend.wdata_q[18]$_DFF_P_/QN to u_reg_backend.command_wdata_q[18]$_DFFE_PP_/D
    hold/shift/FF   0.012391 ns, u_core.u_bin_power.write_word[44]$_DFF_P_/QN to u_bin1.u_macro/wd_in[44]

A clean run of the committed flow at be81067 in a new folder gave +28.4 ps setup and +13.0 ps hold at the final
stage, with 180 buffers from the repair on the routes, which read +7.9 ps before it.

Only sign-off's slack check was run on these layouts, so the electrical, clock, DRC and LVS checks of the new layout,
and the structure and crossing checks that judge its lock-up latches, are still to be run by a full sign-off. The
residual of the timers (up to 1.3 ps on the base layout, 0.1 ps on be81067) was not pursued further.
