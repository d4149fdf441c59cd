VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sector_agent ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6400 3200 ) ;
TRACKS X 16 DO 100 STEP 64 LAYER M7 ;
COMPONENTS 0 ;
END COMPONENTS
PINS 0 ;
END PINS
SPECIALNETS 0 ;
END SPECIALNETS
NETS 1 ;
    - broken + USE SIGNAL
      + ROUTED M6 ( 500 500 ) ( 592 500 ) VIA99 ;
END NETS
END DESIGN
