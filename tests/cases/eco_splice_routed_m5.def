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
SPECIALNETS 1 ;
    - held ( driver Y ) ( middle A ) + USE SIGNAL
      + ROUTED M2 18 ( 1656 1215 ) ( 3114 1215 )
      NEW M1 0 ( 1665 1215 ) VIA12
      NEW M1 0 ( 3105 1215 ) VIA12 ;
END SPECIALNETS
NETS 1 ;
    - linked ( middle Y ) ( load A ) + USE SIGNAL
      + ROUTED M5 ( 3924 1305 ) ( * 1353 )
      NEW M4 ( 3177 1305 ) ( 4617 * )
      NEW M3 ( 3177 1305 ) VIA34
      NEW M4 ( 3924 1305 ) VIA45
      NEW M3 ( 4617 1305 ) VIA34
      NEW M2 ( 3177 1305 ) VIA23
      NEW M2 ( 4617 1305 ) VIA23
      NEW M1 ( 3177 1305 ) VIA12
      NEW M1 ( 4617 1305 ) VIA12 ;
END NETS
END DESIGN
