# deliberate faults for the spare check: group 16 taken out, group 22 without its XOR, an input of group 5 untied,
# and an inverter of group 27 driving rst_n
/^COMPONENTS/,/^END COMPONENTS/{
/^    - spare_16_/d
/^    - spare_22_xor2_0 /d
}
s/ ( spare_5_nand2_0 A )//
s/^\(    - rst_n ( PIN rst_n )\)/\1 ( spare_27_inv_0 Y )/
