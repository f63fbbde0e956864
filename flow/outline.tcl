# frozen from build/flow/outline.tcl by make freeze-outline
# standard cells    10579.7 um2 (68234 cells)
# macros             4093.1 um2 (6)
# core              27684.5 um2 = (10579.7 + 4093.1) / 0.53
# 1.4:1 gives 196.87 x 140.62 um; on the row and track grid 199.584 x 142.560 um, 51.6% full
set synthesized_cell_area 10579.715
set synthesized_macro_area 4093.056
set core_width 199.584
set core_height 142.560
set core_margin 2.16
