VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN size_few_spares ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 90000 10800 ) ;
COMPONENTS 22 ;
    - u_fwd_path/_101_ NAND2xp5_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - u_fwd_path/_102_ INVx1_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
    - u_fwd_path/_103_ INVx1_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
    - u_ref_capture/_201_ INVx1_ASAP7_75t_R + PLACED ( 60000 1080 ) N ;
    - u_ref_capture/bank_read\[0\]\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_L
      + PLACED ( 61000 1080 ) N ;
    - u_ref_capture/u_ref_ram_0.u_macro fakeram_256x128 + FIXED ( 70000 2160 ) N ;
    - _301_ TIELOx1_ASAP7_75t_L + PLACED ( 30000 1080 ) N ;
    - spare_x00_y0_tielo_1 TIELOx1_ASAP7_75t_R + PLACED ( 5000 2160 ) N ;
    - spare_x00_y0_inv_1 INVx1_ASAP7_75t_R + PLACED ( 5162 2160 ) N ;
    - spare_x00_y0_inv_2 INVx1_ASAP7_75t_R + PLACED ( 5324 2160 ) N ;
    - spare_x00_y0_nand2_1 NAND2x1_ASAP7_75t_R + PLACED ( 5486 2160 ) N ;
    - spare_x00_y0_nand2_2 NAND2x1_ASAP7_75t_R + PLACED ( 5810 2160 ) N ;
    - spare_x00_y0_sdfh_1 SDFHx1_ASAP7_75t_L + PLACED ( 6134 2160 ) N ;
    - spare_x00_y0_sdfh_2 SDFHx1_ASAP7_75t_L + PLACED ( 7484 2160 ) N ;
    - spare_x01_y0_tielo_1 TIELOx1_ASAP7_75t_R + PLACED ( 55000 2160 ) N ;
    - spare_x01_y0_inv_1 INVx1_ASAP7_75t_R + PLACED ( 55162 2160 ) N ;
    - spare_x01_y0_inv_2 INVx1_ASAP7_75t_R + PLACED ( 55324 2160 ) N ;
    - spare_x01_y0_nand2_1 NAND2x1_ASAP7_75t_R + PLACED ( 55486 2160 ) N ;
    - spare_x01_y0_nand2_2 NAND2x1_ASAP7_75t_R + PLACED ( 55810 2160 ) N ;
    - spare_x01_y0_nand2_3 NAND2x1_ASAP7_75t_R + PLACED ( 56134 2160 ) N ;
    - spare_x01_y0_sdfh_1 SDFHx1_ASAP7_75t_L + PLACED ( 56458 2160 ) N ;
    - spare_x01_y0_sdfh_2 SDFHx1_ASAP7_75t_L + PLACED ( 57808 2160 ) N ;
END COMPONENTS
END DESIGN
