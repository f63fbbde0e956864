# deliberate faults of a metal-only change, on the DEF that spare_eco_use.sed gives: a NAND3 of group 20 with C left
# on its tie; the second flop of group 17 in chain 4 after the first with SE left on its tie, which the views' shift
# check must also refuse; an inverter of group 21 that drives nothing and another beside the driver of _063725_; an
# inverter of group 22 tied by group 21; and a flop of group 23 with D alone on a net of the design, which the stage
# gate must refuse for its tied clock and the chain check for being in no chain
s/ ( spare_20_nand3_0 [AB] )//g
s/ ( remap8010 Y )//
s/ ( spare_17_sdf_1 \(CLK\|D\|SI\) )//g
s/^\(    - eco_test_chain ( spare_17_sdf_0 QN )\) ( u_core\.u_factor\.scale_re\\\[7\\\]\$_DFF_P_ SI )/\1 ( spare_17_sdf_1 SI )/
s/ ( spare_21_inv_[01] A )//g
s/ ( spare_22_inv_0 A )//
s/ ( spare_23_sdf_0 D )//
s/^\(    - _035952_ \)/\1( spare_20_nand3_0 A ) ( spare_21_inv_0 A ) ( spare_21_inv_1 A ) ( spare_23_sdf_0 D ) /
s/^\(    - _035947_ \)/\1( spare_20_nand3_0 B ) /
s/^\(    - _063722_ \)/\1( spare_20_nand3_0 Y ) /
s/^\(    - _063725_ \)/\1( spare_21_inv_1 Y ) /
s/^\(    - clknet_leaf_258_clk \)/\1( spare_17_sdf_1 CLK ) /
s/^\(    - eco_test_d \)/\1( spare_17_sdf_1 D ) /
s/^\(    - spare_21_low \)/\1( spare_22_inv_0 A ) /
s/^NETS 73598 ;$/NETS 73599 ;/
/^END NETS$/i\
    - eco_test_chain2 ( spare_17_sdf_1 QN ) ( u_core.u_factor.scale_re\\[7\\]$_DFF_P_ SI ) + USE SIGNAL ;
