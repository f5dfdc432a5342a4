VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 20000 ) ;
COMPONENTS 4 ;
    - u_ctrl/drv INVx1_ASAP7_75t_R + PLACED ( 10044 1080 ) N ;
    - u_ctrl/load INVx1_ASAP7_75t_R + PLACED ( 12042 1080 ) N ;
    - spare_x05_y0_tielo_1 TIELOx1_ASAP7_75t_R + PLACED ( 150012 1080 ) N ;
    - spare_x05_y0_nand2_1 NAND2x1_ASAP7_75t_R + PLACED ( 151092 1080 ) N ;
END COMPONENTS
NETS 2 ;
    - n_mid ( u_ctrl/drv Y ) ( u_ctrl/load A ) + USE SIGNAL ;
    - spare_x05_y0_tie_1 ( spare_x05_y0_tielo_1 L ) ( spare_x05_y0_nand2_1 A ) ( spare_x05_y0_nand2_1 B ) + USE SIGNAL ;
END NETS
END DESIGN
