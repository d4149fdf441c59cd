VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sector_agent ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 40000 ) ;
COMPONENTS 10 ;
    - clkbuf_root BUFx4_ASAP7_75t_L + PLACED ( 2160 2160 ) N ;
    - clkbuf_leaf BUFx4_ASAP7_75t_L + PLACED ( 4320 2160 ) N ;
    - u_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 2160 2430 ) FS ;
    - r_plain_0 SDFHx1_ASAP7_75t_R + PLACED ( 2160 2700 ) N ;
    - r_plain_1 SDFHx1_ASAP7_75t_R + PLACED ( 2160 2970 ) FS ;
    - r_gated_0 SDFHx1_ASAP7_75t_R + PLACED ( 4320 2700 ) N ;
    - r_gated_1 SDFHx1_ASAP7_75t_R + PLACED ( 4320 2970 ) FS ;
    - r_leaf_0 SDFHx1_ASAP7_75t_R + PLACED ( 6480 2700 ) N ;
    - r_leaf_1 SDFHx1_ASAP7_75t_R + PLACED ( 6480 2970 ) FS ;
    - u_ram fakeram7_256x34 + FIXED ( 30000 5000 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - enable + NET enable + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( clkbuf_root A ) ;
    - clk_root ( clkbuf_root Y ) ( u_gate.u_icg CLK ) ( r_plain_0 CLK ) ( r_plain_1 CLK ) ( clkbuf_leaf A ) ;
    - clk_gated ( u_gate.u_icg GCLK ) ( r_gated_0 CLK ) ( r_gated_1 CLK ) ;
    - clk_leaf ( clkbuf_leaf Y ) ( r_leaf_0 CLK ) ( r_leaf_1 CLK ) ( u_ram clk ) ;
    - enable ( PIN enable ) ( u_gate.u_icg ENA ) ;
END NETS
END DESIGN
