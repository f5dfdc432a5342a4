VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN size_extra_cell ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 10800 ) ;
COMPONENTS 11 ;
    - u_fwd_path/_101_ NAND2xp5_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_fwd_path/_102_ INVx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - u_fwd_path/_103_ INVx1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - u_fwd_path/_104_ INVx1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - u_ref_capture/_201_ INVx1_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
    - u_ref_capture/bank_read\[0\]\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_L
      + PLACED ( 6480 1080 ) N ;
    - u_ref_capture/u_ref_ram_0.u_macro fakeram_256x128 + FIXED ( 20000 2160 ) N ;
    - _301_ TIELOx1_ASAP7_75t_L + PLACED ( 7560 1080 ) N ;
    - rebuffer7 BUFx2_ASAP7_75t_R + PLACED ( 8640 1080 ) N ;
    - TAP_TAPCELL_ROW_0_0_1 TAPCELL_ASAP7_75t_L + PLACED ( 0 1080 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_L + PLACED ( 9720 1080 ) N ;
END COMPONENTS
END DESIGN
