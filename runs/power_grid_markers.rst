Power grid markers at the M5 to M8 stacks
=========================================

The first full sign-off (24c55e9) found 255 M6 width markers and 26 V7 enclosure markers in the power grid. Commit
c0f5eda cleared them in ``flow/pdn.tcl`` alone, and this record was written from that commit's message and diff and
from the script as it stands. The deck's reports of that run were not kept in the repository, so the markers' places
were not read, and nothing was run for this record. The next full sign-off (de5c899, ``runs/signoff_excerpt.txt``)
passed its DRC check with 3 of 3 items.

The core grid has rails on M1 and M2, straps on M5 and M6 at a 5.4 um pitch and straps on M8 and M9 at a 10.8 um
pitch, with the pins on M9. The M8 straps lie between the M6 pairs, so the M5 straps reach M8 through a stack of V6
and V7 vias that passes M6 and M7 on pads of its own:

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Spacing (um)
     - Pitch (um)
     - Offset (um)
   * - M1, M2
     - 0.018
     - rails
     -
     -
   * - M5
     - 0.12
     - 0.072
     - 5.4
     - 0.3
   * - M6
     - 0.288
     - 0.096
     - 5.4
     - 0.513
   * - M8
     - 1.6
     - 3.8
     - 10.8
     - 2.749
   * - M9
     - 1.6
     - 3.8
     - 10.8
     - 2.0

The connections are M1 to M2, M2 to M5, M5 to M6, M5 to M8 with cuts at a 78 nm pitch and M8 to M9 with cuts at a
114 nm pitch, both pitches set because the default arrays break the cut spacing rules. Each SRAM has a grid of its
own over its M4 supply bars: M5 straps of 0.12 um at a 2.16 um pitch, joined to M4, M6 and, with the same 78 nm cut
pitch, to M8.

Before the fix the number of rows in the M5 to M8 stacks was left to the grid generator. The crossing of a 0.12 um
M5 strap and a 1.6 um M8 strap has room for about twenty rows at the 78 nm pitch, and the M6 and M7 pads of a stack
are as long as its rows reach; that count is worked out from the widths, not read from the layout. The commit limits
both stacks, of the core grid and of the SRAM grid, to six rows (``add_pdn_connect ... -max_rows 6``), which spans
5 x 78 = 390 nm between the outer cut centres. Its comment states that the pads then stay under the deck's M6 width
limit of 640 nm. The message gives both marker kinds as cleared by this one change, and does not say separately
how the V7 enclosure markers arose.

.. list-table::
   :header-rows: 1

   * - Grid
     - Rows of cuts, M5 to M8
     - M6 width markers
     - V7 enclosure markers
   * - before c0f5eda (first sign-off, 24c55e9)
     - as many as fit
     - 255
     - 26
   * - c0f5eda and later (sign-off at de5c899)
     - at most 6
     - 0 (DRC passed)
     - 0 (DRC passed)
