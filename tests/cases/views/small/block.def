VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sector_agent ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 5000 ) ;
TRACKS X 16 DO 157 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 79 STEP 64 LAYER M7 ;
END DESIGN
