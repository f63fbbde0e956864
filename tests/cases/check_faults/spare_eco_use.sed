# a metal-only change on spare group 17 of the release 1.3 final DEF: a NAND2 and an inverter form the D of a spare
# flop, which takes a leaf of clk and joins chain 4 ahead of scale_re[7]; three new nets
s/ ( spare_17_sdf_0 \(CLK\|D\|SE\|SI\) )//g
s/ ( spare_17_nand2_0 [AB] )//g
s/ ( spare_17_inv_0 A )//
s/ ( u_core\.u_factor\.scale_re\\\[7\\\]\$_DFF_P_ SI )//
s/^\(    - clknet_leaf_258_clk \)/\1( spare_17_sdf_0 CLK ) /
s/^\(    - net7719 \)/\1( spare_17_sdf_0 SE ) /
s/^\(    - _003851_ \)/\1( spare_17_sdf_0 SI ) /
s/^\(    - _035952_ \)/\1( spare_17_nand2_0 A ) /
s/^\(    - _035947_ \)/\1( spare_17_nand2_0 B ) /
s/^NETS 73595 ;$/NETS 73598 ;/
/^END NETS$/i\
    - eco_test_nand ( spare_17_nand2_0 Y ) ( spare_17_inv_0 A ) + USE SIGNAL ;\
    - eco_test_d ( spare_17_inv_0 Y ) ( spare_17_sdf_0 D ) + USE SIGNAL ;\
    - eco_test_chain ( spare_17_sdf_0 QN ) ( u_core.u_factor.scale_re\\[7\\]$_DFF_P_ SI ) + USE SIGNAL ;
