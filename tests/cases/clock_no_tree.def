VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_no_tree ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 5400 ) ;
COMPONENTS 5 ;
- core_flop_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 2000 1080 ) N ;
- core_flop_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 12000 1080 ) N ;
- apb_leaf DFFHQNx1_ASAP7_75t_L + PLACED ( 6000 2700 ) N ;
- apb_flop_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 4000 3780 ) N ;
- apb_clock_buffer BUFx12_ASAP7_75t_L + PLACED ( 1000 3780 ) N ;
END COMPONENTS
PINS 4 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 1000 5352 ) S ;
- apb_clk + NET apb_clk + DIRECTION INPUT + USE CLOCK
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 3000 5352 ) S ;
- data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 5000 5352 ) S ;
- data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 7000 5352 ) S ;
END PINS
NETS 6 ;
- core_clk ( PIN core_clk ) ( core_flop_0 CLK ) ( core_flop_1 CLK ) + USE CLOCK ;
- apb_clk ( PIN apb_clk ) ( apb_clock_buffer A ) + USE CLOCK ;
- apb_leaf_clock ( apb_clock_buffer Y ) ( apb_leaf CLK ) ( apb_flop_0 CLK ) + USE CLOCK ;
- data_in ( PIN data_in ) ( core_flop_0 D ) ( apb_leaf D ) ;
- core_link ( core_flop_0 QN ) ( core_flop_1 D ) ( apb_flop_0 D ) ;
- data_out ( core_flop_1 QN ) ( PIN data_out ) ;
END NETS
END DESIGN
