# routed DEF of the release 1.3 layout (12_final.def), which the release 1.4 ECO starts from
ce2d5c8bf48a71902fa72de5460ede3564e6812f558e0ca146289681b752eb69  12_final.def
