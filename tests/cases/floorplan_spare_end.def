VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN floorplan_spare_end ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 447930 127980 ) ;
COMPONENTS 2 ;
    - u_adapt_ctrl/state_reg SDFHx1_ASAP7_75t_L + PLACED ( 240000 70200 ) N ;
    - spare_x8_y2_sdfh_0 SDFHx1_ASAP7_75t_L + PLACED ( 243000 70200 ) N ;
END COMPONENTS
PINS 3 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 219948 127938 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 150000 127938 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 150960 127938 ) N ;
END PINS
NETS 4 ;
    - core_clk ( PIN core_clk ) ( u_adapt_ctrl/state_reg CLK ) ( spare_x8_y2_sdfh_0 CLK ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_adapt_ctrl/state_reg SI ) ;
    - chain_0_1 ( u_adapt_ctrl/state_reg QN ) ( spare_x8_y2_sdfh_0 SI ) ;
    - scan_out[0] ( spare_x8_y2_sdfh_0 QN ) ( PIN scan_out[0] ) ;
END NETS
END DESIGN
