VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN grid_wide_m6 ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
TRACKS Y 12 DO 208 STEP 48 LAYER M4 ;
TRACKS X 12 DO 208 STEP 48 LAYER M5 ;
TRACKS Y 16 DO 156 STEP 64 LAYER M6 ;
TRACKS X 16 DO 156 STEP 64 LAYER M7 ;
SPECIALNETS 2 ;
- VDD + USE POWER
  + ROUTED M6 160 + SHAPE STRIPE ( 0 550 ) ( 10000 550 )
    NEW M6 160 + SHAPE STRIPE ( 0 2750 ) ( 10000 2750 )
    NEW M6 160 + SHAPE STRIPE ( 0 4950 ) ( 10000 4950 )
    NEW M6 160 + SHAPE STRIPE ( 0 7150 ) ( 10000 7150 )
    NEW M6 160 + SHAPE STRIPE ( 0 9350 ) ( 10000 9350 )
  ;
- VSS + USE GROUND
  + ROUTED M6 160 + SHAPE STRIPE ( 0 1650 ) ( 10000 1650 )
    NEW M6 160 + SHAPE STRIPE ( 0 3850 ) ( 10000 3850 )
    NEW M6 160 + SHAPE STRIPE ( 0 6050 ) ( 10000 6050 )
    NEW M6 160 + SHAPE STRIPE ( 0 8250 ) ( 10000 8250 )
  ;
END SPECIALNETS
END DESIGN
