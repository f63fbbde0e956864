# test_d on a NAND2 in place of the NOR2 of the plan: the proof must fail on irq_test
s/^cell\ttest_d\tNOR2x1\t/cell\ttest_d\tNAND2x1\t/
