VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ctr_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2727360 2026080 ) ;
COMPONENTS 0 ;
END COMPONENTS
PINS 0 ;
END PINS
END DESIGN
