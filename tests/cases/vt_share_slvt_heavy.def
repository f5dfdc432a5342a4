VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_share_slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 12 ;
    - tap_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 0 ) N ;
    - fill_0 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 19000 0 ) N ;
    - u_ram fakeram_256x64 + FIXED ( 10000 5000 ) N ;
    - inv_0 INVx1_ASAP7_75t_SL + PLACED ( 1000 0 ) N ;
    - inv_1 INVx1_ASAP7_75t_SL + PLACED ( 2000 0 ) N ;
    - nand_0 NAND2x1_ASAP7_75t_SL + PLACED ( 3000 0 ) N ;
    - nand_1 NAND2x1_ASAP7_75t_SL + PLACED ( 4000 0 ) N ;
    - buf_0 BUFx2_ASAP7_75t_L + PLACED ( 5000 0 ) N ;
    - buf_1 BUFx2_ASAP7_75t_L + PLACED ( 6000 0 ) N ;
    - flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 7000 0 ) N ;
    - and_0 AND2x2_ASAP7_75t_R + PLACED ( 8000 0 ) N ;
    - and_1 AND2x2_ASAP7_75t_R + PLACED ( 9000 0 ) N ;
END COMPONENTS
END DESIGN
