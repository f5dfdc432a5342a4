VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN floorplan_pin_range ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 447930 127980 ) ;
COMPONENTS 0 ;
END COMPONENTS
PINS 4 ;
    - tx_out_tvalid + NET tx_out_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 370380 42 ) N ;
    - tx_out_tdata[0] + NET tx_out_tdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 371580 42 ) N ;
    - tx_out_tdata[1] + NET tx_out_tdata[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 372780 42 ) N ;
    - tx_out_tdata[2] + NET tx_out_tdata[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 373980 42 ) N ;
END PINS
NETS 0 ;
END NETS
END DESIGN
