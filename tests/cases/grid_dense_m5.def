VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN grid_dense_m5 ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
TRACKS Y 12 DO 208 STEP 48 LAYER M4 ;
TRACKS X 12 DO 208 STEP 48 LAYER M5 ;
TRACKS Y 16 DO 156 STEP 64 LAYER M6 ;
TRACKS X 16 DO 156 STEP 64 LAYER M7 ;
SPECIALNETS 2 ;
- VDD + USE POWER
  + ROUTED M5 500 + SHAPE STRIPE ( 1000 0 ) ( 1000 10000 )
    NEW M5 500 + SHAPE STRIPE ( 3000 0 ) ( 3000 10000 )
    NEW M5 500 + SHAPE STRIPE ( 5000 0 ) ( 5000 10000 )
    NEW M5 500 + SHAPE STRIPE ( 7000 0 ) ( 7000 10000 )
    NEW M5 500 + SHAPE STRIPE ( 9000 0 ) ( 9000 10000 )
  ;
- VSS + USE GROUND
  + ROUTED M5 500 + SHAPE STRIPE ( 2000 0 ) ( 2000 10000 )
    NEW M5 500 + SHAPE STRIPE ( 4000 0 ) ( 4000 10000 )
    NEW M5 500 + SHAPE STRIPE ( 6000 0 ) ( 6000 10000 )
    NEW M5 500 + SHAPE STRIPE ( 8000 0 ) ( 8000 10000 )
  ;
END SPECIALNETS
END DESIGN
