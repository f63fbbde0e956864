# deliberate fault for the SLVT check: two of the four standard cells are SLVT
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;
COMPONENTS 6 ;
    - tap0 TAPCELL_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - buffer0 BUFx2_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
    - buffer1 BUFx2_ASAP7_75t_L + PLACED ( 3240 1080 ) N ;
    - gate0 NAND2xp5_ASAP7_75t_SL + PLACED ( 4320 1080 ) N ;
    - gate1 NAND2xp5_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
    - u_bin0.u_macro fakeram7_128x64 + FIXED ( 1080 1620 ) N ;
END COMPONENTS
END DESIGN
