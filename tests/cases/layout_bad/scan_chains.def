VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sector_agent ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
COMPONENTS 7 ;
    - u_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 10000 10260 ) N ;
    - u_core.gated_reg SDFHx1_ASAP7_75t_R + PLACED ( 20000 10260 ) N ;
    - u_apb.apb_reg SDFHx1_ASAP7_75t_R + PLACED ( 30000 10260 ) N ;
    - scan_repeater CKINVDCx20_ASAP7_75t_L + PLACED ( 40000 10260 ) N ;
    - u_core.plain_reg SDFHx1_ASAP7_75t_R + PLACED ( 50000 10260 ) N ;
    - u_sync.first_stage SDFHx1_ASAP7_75t_R + PLACED ( 60000 10260 ) N ;
    - enable_tie TIELOx1_ASAP7_75t_R + PLACED ( 70000 10260 ) N ;
END COMPONENTS
PINS 7 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - apb_clk + NET apb_clk + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET chain0_end + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[1] + NET chain1_end + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 11 ;
    - clk ( PIN clk ) ( u_gate.u_icg CLK ) ( u_core.plain_reg CLK ) ( u_sync.first_stage CLK ) + USE SIGNAL ;
    - gated_clk ( u_gate.u_icg GCLK ) ( u_core.gated_reg CLK ) + USE SIGNAL ;
    - apb_clk ( PIN apb_clk ) ( u_apb.apb_reg CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_gate.u_icg SE ) ( u_core.gated_reg SE ) ( u_apb.apb_reg SE ) ( u_core.plain_reg SE ) + USE SIGNAL ;
    - enable_low ( enable_tie L ) ( u_sync.first_stage SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_core.gated_reg SI ) + USE SIGNAL ;
    - chain0_link ( u_core.gated_reg QN ) ( u_apb.apb_reg SI ) + USE SIGNAL ;
    - chain0_end ( u_apb.apb_reg QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( scan_repeater A ) + USE SIGNAL ;
    - chain1_start ( scan_repeater Y ) ( u_core.plain_reg SI ) + USE SIGNAL ;
    - chain1_link ( u_core.plain_reg QN ) ( u_sync.first_stage SI ) + USE SIGNAL ;
    - chain1_end ( u_sync.first_stage QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
END NETS
END DESIGN
