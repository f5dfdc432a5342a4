VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO view_block
  FOREIGN view_block 0 0 ;
  CLASS BLOCK ;
  SIZE 19.5 BY 6 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2 5.916 2.024 6 ;
    END
  END clk
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  3 5.916 3.024 6 ;
    END
  END rst_n
  PIN data_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4 5.916 4.024 6 ;
    END
  END data_in[0]
  PIN data_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M8 ;
        RECT  5 5.916 5.024 6 ;
    END
  END data_in[1]
  PIN valid_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  19.416 3 19.5 3.024 ;
    END
  END valid_in
  PIN data_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4 0 4.024 0.084 ;
    END
  END data_out[0]
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8 5.916 8.024 6 ;
    END
  END scan_en
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9 5.916 9.024 6 ;
    END
  END scan_en
  PIN scan_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10 5.916 10.024 6 ;
    END
  END scan_in
  PIN scan_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10 0 10.024 0.084 ;
    END
  END scan_out
  OBS
    LAYER M1 ;
     RECT  0 0 19.5 6 ;
    LAYER M8 ;
     RECT  0 0 19.5 6 ;
  END
END view_block
END LIBRARY
