VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 5000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - driver INVx1_ASAP7_75t_R + PLACED ( 1512 1080 ) N ;
    - middle INVx1_ASAP7_75t_R + PLACED ( 3024 1080 ) N ;
    - load INVx1_ASAP7_75t_R + PLACED ( 4536 1080 ) N ;
END COMPONENTS
SPECIALNETS 0 ;
END SPECIALNETS
NETS 2 ;
    - held ( driver Y ) ( middle A ) + USE SIGNAL
      + ROUTED M2 ( 1665 1215 ) ( 3105 * )
      NEW M1 ( 1665 1215 ) VIA12
      NEW M1 ( 3105 1215 ) VIA12 ;
    - linked ( middle Y ) ( load A ) + USE SIGNAL ;
END NETS
END DESIGN
