VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 90000 50000 ) ;
COMPONENTS 7 ;
    - u_core.u_reg SDFHx1_ASAP7_75t_R + PLACED ( 5022 4860 ) N ;
    - u_core.u_and NAND2x1_ASAP7_75t_R + PLACED ( 20034 19980 ) N ;
    - u_core.u_buf BUFx2_ASAP7_75t_R + PLACED ( 30024 15120 ) N ;
    - u_core.u_inv INVx1_ASAP7_75t_R + PLACED ( 49986 20520 ) N ;
    - u_mem fakeram_256x64 + FIXED ( 70000 4000 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 2160 47250 ) FS ;
    - FILLER_1 FILLERxp5_ASAP7_75t_R + PLACED ( 4860 47250 ) FS ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 25000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 2160 1350 ) ( 87840 1350 ) ;
END SPECIALNETS
NETS 5 ;
    - clk ( PIN clk ) ( u_core.u_reg CLK ) + USE SIGNAL ;
    - n_q ( u_core.u_reg QN ) ( u_core.u_and A ) + USE SIGNAL ;
    - n_and ( u_core.u_and Y ) ( u_core.u_buf A )
      + ROUTED M2 ( 20300 20115 ) ( 30100 * )
      NEW M3 ( 30100 20115 ) ( * 15200 ) ;
    - n_buf ( u_core.u_buf Y ) ( u_core.u_inv A ) ( u_core.u_and B ) + USE SIGNAL ;
    - n_inv ( u_core.u_inv Y ) ( u_core.u_reg D ) + USE SIGNAL ;
END NETS
END DESIGN
