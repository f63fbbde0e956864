# frozen from build/flow/outline.tcl by make freeze-outline
# standard cells     9939.3 um2 (60859 cells)
# macros             4093.1 um2 (6)
# core              26476.2 um2 = (9939.3 + 4093.1) / 0.53
# 1.4:1 gives 192.53 x 137.52 um; on the row and track grid 193.536 x 138.240 um, 52.4% full
set synthesized_cell_area 9939.346
set synthesized_macro_area 4093.056
set core_width 193.536
set core_height 138.240
set core_margin 2.16
