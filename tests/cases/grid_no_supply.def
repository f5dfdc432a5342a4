VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN grid_no_supply ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
TRACKS Y 12 DO 208 STEP 48 LAYER M4 ;
TRACKS X 12 DO 208 STEP 48 LAYER M5 ;
TRACKS Y 16 DO 156 STEP 64 LAYER M6 ;
TRACKS X 16 DO 156 STEP 64 LAYER M7 ;
END DESIGN
