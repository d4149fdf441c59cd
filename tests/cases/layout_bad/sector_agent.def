VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sector_agent ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 100 BY 1 STEP 54 0 ;
TRACKS X 16 DO 1500 STEP 64 LAYER M7 ;
COMPONENTS 4 ;
    - g_bank[0].u_bank.g_way[0].u_way.u_ram fakeram7_256x34 + FIXED ( 2160 2160 ) N ;
    - g_bank[0].u_bank.g_way[1].u_way.u_ram fakeram7_256x34 + FIXED ( 11090 2160 ) N ;
    - u_core.state_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 4000 2430 ) N ;
    - u_core.next_reg SDFHx1_ASAP7_75t_R + PLACED ( 30000 50000 ) N ;
END COMPONENTS
PINS 3 ;
    - h2d_req_valid + NET h2d_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 50 )
        + PLACED ( 40000 0 ) N ;
    - apb_psel + NET apb_psel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 0 ) ( 16 50 )
        + PLACED ( 0 50000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 50 12 )
        + PLACED ( 0 60000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD + USE POWER
      + ROUTED M7 32 + SHAPE STRIPE ( 16 2160 ) ( 16 97840 ) ;
END SPECIALNETS
NETS 2 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_core.next_reg SI ) + USE SIGNAL ;
    - h2d_req_valid ( PIN h2d_req_valid ) ( u_core.state_reg D ) + USE SIGNAL
      + ROUTED M8 ( 40000 0 ) ( 40000 2430 ) ;
END NETS
END DESIGN
