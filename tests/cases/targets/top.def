# deliberate test bug: u_part3 and u_part4 are 15 um apart, and a third of the top's cells are SLVT
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rsi_cluster ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1700000 180000 ) ;
COMPONENTS 11 ;
    - u_part0 rsi_partition + FIXED ( 10000 8640 ) N ;
    - u_part1 rsi_partition + FIXED ( 220000 8640 ) N ;
    - u_part2 rsi_partition + FIXED ( 430000 8640 ) N ;
    - u_part3 rsi_partition + FIXED ( 640000 8640 ) N ;
    - u_part4 rsi_partition + FIXED ( 855000 8640 ) N ;
    - u_part5 rsi_partition + FIXED ( 1065000 8640 ) N ;
    - u_part6 rsi_partition + FIXED ( 1275000 8640 ) N ;
    - u_part7 rsi_partition + FIXED ( 1485000 8640 ) N ;
    - buf_0 BUFx4_ASAP7_75t_SL + PLACED ( 5000 150000 ) N ;
    - buf_1 BUFx4_ASAP7_75t_R + PLACED ( 6000 150000 ) N ;
    - flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 7000 150000 ) N ;
END COMPONENTS
END DESIGN
