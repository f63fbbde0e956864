# the plan of the change in eco/irq_test/README.rst, one line for each item, fields separated by tabs
# signal NAME PIN POLARITY: a base net, named by a pin on it; + the net itself, - its complement; a net of the same
#   buffer and inverter tree with that polarity may stand for it
# cell NET MASTER PIN=SIGNAL...: a spare that drives the new net NET
# register NET MASTER PIN=SIGNAL... PATCHED: the spare flop whose QN drives NET, and its register in the patched netlist
# load PIN SIGNAL: a base input pin that moves to a new net
# tie CELL: a base cell whose function the change takes over; its inputs go to a spare group's TIELO, its output is left open
signal	rst_inv	_086807_/A1	+
signal	write_qual	_071699_/Y	+
signal	addr3	_093846_/Y	+
signal	addr3_n	_093847_/Y	+
signal	read_n	_093939_/Y	+
signal	w31	u_reg_backend.command_wdata_q[31]$_DFF_P_/QN	-
signal	w29	u_reg_backend.command_wdata_q[29]$_DFF_P_/QN	-
signal	w26	u_reg_backend.command_wdata_q[26]$_DFF_P_/QN	-
signal	w24	u_reg_backend.command_wdata_q[24]$_DFF_P_/QN	-
signal	w15	u_reg_backend.command_wdata_q[15]$_DFF_P_/QN	-
signal	n30	u_reg_backend.command_wdata_q[30]$_DFF_P_/QN	+
signal	n28	u_reg_backend.command_wdata_q[28]$_DFF_P_/QN	+
signal	n27	u_reg_backend.command_wdata_q[27]$_DFF_P_/QN	+
signal	n25	u_reg_backend.command_wdata_q[25]$_DFF_P_/QN	+
signal	irq_old_n	_086807_/Y	+
signal	rdata15_old	_100970_/Y	+
signal	scan_en	u_reg_backend.irq$_SDFF_PP0_/SE	+
cell	key_a	NAND3x1	A=w31 B=w29 C=w26
cell	key_b	NAND3x1	A=w24 B=n30 C=n28
cell	key_c	NAND2x1	A=n27 B=n25
cell	key	NOR3x1	A=key_a B=key_b C=key_c
cell	addr3_unkeyed	NOR2x1	A=addr3_n B=key
cell	keyed_n	NAND3x1	A=write_qual B=addr3 C=key
cell	keyed	INVx1	A=keyed_n
cell	test	INVx1	A=irq_test_n
cell	test_next_n	AOI22x1	A1=keyed A2=w15 B1=keyed_n B2=test
cell	test_d	NOR2x1	A=rst_inv B=test_next_n
cell	irq_d	OAI21x1	A1=rst_inv A2=irq_test_n B=irq_old_n
cell	read_test	NOR3x1	A=read_n B=addr3_n C=irq_test_n
cell	rdata15_n	NOR2x1	A=rdata15_old B=read_test
cell	rdata15_d	INVx1	A=rdata15_n
register	irq_test_n	SDFHx1	D=test_d SE=scan_en	u_reg_backend.irq_test_q$_SDFFE_PP0P_
load	_093913_/A	addr3_unkeyed
load	u_reg_backend.irq$_SDFF_PP0_/D	irq_d
load	u_reg_backend.cross_rdata[15]$_SDFF_PP0_/D	rdata15_d
tie	_086808_
