# deliberate fault for the flow's gate: u_bin0 placed onto u_bin1
# file: flow/macros.tcl
# expect: overlap
s/-location \[list \$bin_x \[expr {\$y0 + \$bin_height + 2 \* \$macro_halo}\]\]/-location [list $bin_x [expr {$y0 + $bin_height \/ 2}]] -allow_overlap/
