# deliberate faults for the LEF read-back: a narrower block, irq left out, reg_ack moved along the south edge,
# s_axis_tvalid and VDD on the wrong layers, and no obstruction on M3
s/^  SIZE .* BY \(.*\) ;/  SIZE 200 BY \1 ;/
/^  PIN irq$/,/^  END irq$/d
/^  PIN reg_ack$/,/^  END reg_ack$/s/RECT .*/RECT  1 0 1.024 0.084 ;/
/^  PIN s_axis_tvalid$/,/^  END s_axis_tvalid$/s/LAYER M[46] ;/LAYER M5 ;/
/^  PIN VDD$/,/^  END VDD$/s/LAYER M9 ;/LAYER M8 ;/
/^    LAYER M3 ;$/{N;d}
