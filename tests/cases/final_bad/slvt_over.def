VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sector_agent ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
COMPONENTS 14 ;
    - u_slow.inv_a INVx1_ASAP7_75t_SL + PLACED ( 2160 2160 ) N ;
    - u_slow.nand_a NAND2xp5_ASAP7_75t_SL + PLACED ( 2322 2160 ) N ;
    - u_slow.buf_a BUFx2_ASAP7_75t_SL + PLACED ( 2538 2160 ) N ;
    - u_core.inv_a INVx1_ASAP7_75t_R + PLACED ( 2808 2160 ) N ;
    - u_core.inv_b INVx1_ASAP7_75t_R + PLACED ( 2970 2160 ) N ;
    - u_core.inv_c INVx1_ASAP7_75t_R + PLACED ( 3132 2160 ) N ;
    - u_core.inv_d INVx1_ASAP7_75t_R + PLACED ( 3294 2160 ) N ;
    - u_core.state_reg SDFHx1_ASAP7_75t_R + PLACED ( 2160 2430 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 2052 2160 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 2052 2430 ) FS ;
    - TAP_2 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 2052 2700 ) N ;
    - TAP_3 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 2052 2970 ) FS ;
    - FILLER_0 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 3456 2160 ) N ;
    - DECAP_0 DECAPx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 3510 2160 ) N ;
END COMPONENTS
END DESIGN
