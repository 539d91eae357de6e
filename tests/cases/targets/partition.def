# deliberate test bug: a partition of 2:1 whose cells are half SLVT
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rsi_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
COMPONENTS 6 ;
    - u_bank0 fakeram_256x64 + FIXED ( 20000 30000 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
    - and_0 AND2x2_ASAP7_75t_SL + PLACED ( 5000 1080 ) N ;
    - and_1 AND2x2_ASAP7_75t_SL + PLACED ( 6000 1080 ) N ;
    - buf_0 BUFx2_ASAP7_75t_R + PLACED ( 7000 1080 ) N ;
    - flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 8000 1080 ) N ;
END COMPONENTS
END DESIGN
