VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN view_block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 6000 ) ;
COMPONENTS 14 ;
    - u_valid_inv INVx1_ASAP7_75t_L + PLACED ( 1080 540 ) N ;
    - u_keep0 AO22x1_ASAP7_75t_L + PLACED ( 2160 540 ) N ;
    - u_keep1 AO22x1_ASAP7_75t_L + PLACED ( 3240 540 ) N ;
    - u_reset0 AND2x2_ASAP7_75t_L + PLACED ( 4320 540 ) N ;
    - u_reset1 AND2x2_ASAP7_75t_L + PLACED ( 5400 540 ) N ;
    - held_reg_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 6480 540 ) N ;
    - held_reg_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 8640 540 ) N ;
    - u_out0 INVx1_ASAP7_75t_L + PLACED ( 10800 540 ) N ;
    - u_out1 INVx1_ASAP7_75t_L + PLACED ( 11880 540 ) N ;
    - u_scan_tie TIELOx1_ASAP7_75t_L + PLACED ( 12960 540 ) N ;
    - u_hold_fix BUFx2_ASAP7_75t_L + PLACED ( 14040 540 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 0 540 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_L + PLACED ( 15120 540 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_L + PLACED ( 15174 540 ) N ;
END COMPONENTS
END DESIGN
