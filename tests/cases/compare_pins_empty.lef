VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO view_block
  FOREIGN view_block 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 6 ;
  OBS
    LAYER M1 ;
     RECT  0 0 20 6 ;
  END
END view_block
END LIBRARY
