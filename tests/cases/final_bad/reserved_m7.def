VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sector_agent ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6400 3200 ) ;
TRACKS X 16 DO 100 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 50 STEP 64 LAYER M7 ;
VIAS 1 ;
    - via6_7_wide + VIARULE M7_M6 + CUTSIZE 32 32 + LAYERS M6 V6 M7 + CUTSPACING 34 34 + ENCLOSURE 11 0 0 11 ;
END VIAS
COMPONENTS 0 ;
END COMPONENTS
PINS 2 ;
    - spare_m7 + NET spare_m7 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 0 ) ( 16 50 )
        + PLACED ( 1168 0 ) N ;
    - spare_ok + NET spare_ok + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 0 ) ( 16 50 )
        + PLACED ( 1232 3150 ) N ;
END PINS
BLOCKAGES 2 ;
    - LAYER M7 RECT ( 0 0 ) ( 32 3200 ) ;
    - LAYER M7 RECT ( 192 0 ) ( 224 3200 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 32 + SHAPE STRIPE ( 976 0 ) ( 976 3200 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M7 32 + SHAPE STRIPE ( 1040 0 ) ( 1040 3200 )
      NEW M7 32 + SHAPE STRIPE ( 1088 1000 ) ( 1140 1000 ) ;
END SPECIALNETS
NETS 6 ;
    - on_track ( PIN spare_m7 ) + USE SIGNAL
      + ROUTED M7 ( 208 1000 ) ( 208 3000 ) ;
    - between_tracks + USE SIGNAL
      + ROUTED M7 ( 80 1000 ) ( 80 3000 )
      NEW M7 ( 240 2000 ) ( 304 2000 ) ;
    - end_extension + USE SIGNAL
      + ROUTED M7 ( 250 1500 ) ( 380 1500 ) ;
    - rule_via_pad + USE SIGNAL
      + ROUTED M6 ( 500 500 ) ( 592 500 ) via6_7_wide ;
    - kit_via_pad + USE SIGNAL
      + ROUTED M6 ( 700 600 ) ( 784 600 ) VIA67 ;
    - after_via ( PIN spare_ok ) + USE SIGNAL
      + ROUTED M6 ( 1200 2000 ) ( 1300 2000 ) VIA67 ( 1300 2600 ) ( 1350 2600 ) ;
END NETS
END DESIGN
