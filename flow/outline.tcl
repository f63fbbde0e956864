# frozen from build/flow/outline.tcl by make freeze-outline
# standard cells    11599.6 um2 (74983 cells)
# macros             4093.1 um2 (6)
# core              29608.8 um2 = (11599.6 + 4093.1) / 0.53
# 1.4:1 gives 203.60 x 145.43 um; on the row and track grid 205.632 x 146.880 um, 52.0% full
set synthesized_cell_area 11599.586
set synthesized_macro_area 4093.056
set core_width 205.632
set core_height 146.880
set core_margin 2.16
