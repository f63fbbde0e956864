Global route capacity and the u_cov pin edge
============================================

Global routing on the repaired tree, with no capacity held back, ended without overflow at 17% use, but one gcell at
the west pin edge of u_cov was filled to 116% of what detailed routing can use. The same route with a quarter of
every layer held back spread those wires out, and the tightest gcell fell below 100%. Holding back more on the lower
layers alone (M2 0.4, M3 and M4 0.3, the rest 0.15) left it at 103%, so the uniform share was kept.

.. list-table::
   :header-rows: 1

   * - Layer adjustment
     - Usage
     - Tightest gcell
     - Where
   * - none
     - 17.4%
     - 116%
     - (95.8, 125.4), u_cov pins
   * - 0.25 on M2 to M7
     - 24.2%
     - 96%
     - (87.8, 109.4)
   * - 0.4, 0.3, 0.3, 0.15, 0.15, 0.15
     - 24.5%
     - 103%
     - (95.8, 119.7), u_cov pins

The first detailed route then stopped with 314 violations, every one on M4 or V5 at x = 96 um, the pin edge of u_cov:
184 metal spacing, 78 shorts, 51 end-of-line keep-outs and one cut spacing, most of them against the macro's own M4
supply bars. The router reported them as pins hemmed in by supply wires:

.. code-block:: text

    [WARNING DRT-9910] 314 violations are left after 4 rounds; this layout does not close.
    17 at ( 95.94 132.53 ) - ( 96.00 133.85 ): pins or wires hemmed in by obstructions or supply wires

The register file's pins are 24 nm squares at its edge, and its supply bars start 48 nm inside. u_cov, in R0 on the
0.432 um grid, had an M5 track through the middle of every pin, so the via onto a pin came within the end-of-line
keep-out of the bar beside it, and the router moved the via inside the macro instead. The mirrored u_fac, whose pins
lie just west of an M5 track, and the other macros routed clean. u_cov now sits 16 nm east of the grid, so that its
pins lie just east of a track in the same way.

.. list-table::
   :header-rows: 1

   * - u_cov x
     - Router violations
     - Route time
   * - 95.904 um
     - 314
     - 14 s
   * - 95.920 um
     - 0
     - 16 s
