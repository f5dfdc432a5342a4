VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN flow_check_gated ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 5400 ) ;
COMPONENTS 4 ;
- core_gate ICGx1_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
- first_flop SDFHx1_ASAP7_75t_L + PLACED ( 4000 1080 ) N ;
- second_flop SDFHx1_ASAP7_75t_L + PLACED ( 10000 1080 ) N ;
- free_flop SDFHx1_ASAP7_75t_L + PLACED ( 14000 2700 ) N ;
END COMPONENTS
PINS 7 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 1000 5352 ) S ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 3000 5352 ) S ;
- enable + NET enable + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 5000 5352 ) S ;
- data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 7000 5352 ) S ;
- scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 9000 5352 ) S ;
- scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 11000 5352 ) S ;
- data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 13000 5352 ) S ;
END PINS
NETS 9 ;
- core_clk ( PIN core_clk ) ( core_gate CLK ) ( free_flop CLK ) + USE CLOCK ;
- gated_clk ( core_gate GCLK ) ( first_flop CLK ) ( second_flop CLK ) + USE CLOCK ;
- scan_en ( PIN scan_en ) ( core_gate SE ) ( first_flop SE ) ( second_flop SE ) ( free_flop SE ) ;
- enable ( PIN enable ) ( core_gate ENA ) ;
- data_in ( PIN data_in ) ( first_flop D ) ( second_flop D ) ( free_flop D ) ;
- scan_in ( PIN scan_in ) ( first_flop SI ) ;
- scan_link ( first_flop QN ) ( second_flop SI ) ;
- scan_out ( second_flop QN ) ( free_flop SI ) ( PIN scan_out ) ;
- data_out ( free_flop QN ) ( PIN data_out ) ;
END NETS
END DESIGN
