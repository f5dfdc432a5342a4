VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN floorplan_die_3417 ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 442800 129600 ) ;
COMPONENTS 0 ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
