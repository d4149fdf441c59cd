VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sector_agent ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 8100 5400 ) ;
ROW ROW_0 asap7sc7p5t 2106 2160 N DO 71 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 70 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 70 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 FS DO 70 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - u_core.state_reg_0 SDFHx1_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - u_core.state_reg_1 SDFHx1_ASAP7_75t_R + PLACED ( 3510 2160 ) N ;
    - u_core.state_reg_2 SDFHx1_ASAP7_75t_R + PLACED ( 2160 2430 ) FS ;
    - u_core.state_reg_3 SDFHx1_ASAP7_75t_R + PLACED ( 3510 2430 ) FS ;
    - u_core.state_reg_4 SDFHx1_ASAP7_75t_R + PLACED ( 2160 2700 ) N ;
    - u_core.state_reg_5 SDFHx1_ASAP7_75t_R + PLACED ( 3510 2700 ) N ;
    - u_core.state_reg_6 SDFHx1_ASAP7_75t_R + PLACED ( 2160 2970 ) FS ;
    - u_core.state_reg_7 SDFHx1_ASAP7_75t_R + PLACED ( 3510 2970 ) FS ;
    - FILLER_0 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 4860 2160 ) N ;
END COMPONENTS
END DESIGN
