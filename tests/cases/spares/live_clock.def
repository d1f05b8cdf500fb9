VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 90000 50000 ) ;
COMPONENTS 33 ;
    - u_core.u_reg SDFHx1_ASAP7_75t_R + PLACED ( 5022 4860 ) N ;
    - u_core.u_and NAND2x1_ASAP7_75t_R + PLACED ( 20034 19980 ) N ;
    - u_core.u_buf BUFx2_ASAP7_75t_R + PLACED ( 30024 15120 ) N ;
    - u_core.u_inv INVx1_ASAP7_75t_R + PLACED ( 49986 20520 ) N ;
    - u_mem fakeram_256x64 + FIXED ( 70000 4000 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 2160 47250 ) FS ;
    - FILLER_1 FILLERxp5_ASAP7_75t_R + PLACED ( 4860 47250 ) FS ;
    - spare_0_tielo TIELOx1_ASAP7_75t_R + PLACED ( 11988 10260 ) N ;
    - spare_0_tiehi TIEHIx1_ASAP7_75t_R + PLACED ( 12150 10260 ) N ;
    - spare_0_invx1_0 INVx1_ASAP7_75t_R + PLACED ( 12312 10260 ) N ;
    - spare_0_invx1_1 INVx1_ASAP7_75t_R + PLACED ( 12474 10260 ) N ;
    - spare_0_nand2x1_2 NAND2x1_ASAP7_75t_R + PLACED ( 12636 10260 ) N ;
    - spare_0_nand2x1_3 NAND2x1_ASAP7_75t_R + PLACED ( 12960 10260 ) N ;
    - spare_0_nor2x1_4 NOR2x1_ASAP7_75t_R + PLACED ( 13284 10260 ) N ;
    - spare_0_nor2x1_5 NOR2x1_ASAP7_75t_R + PLACED ( 11988 10530 ) FS ;
    - spare_0_aoi22x1_6 AOI22x1_ASAP7_75t_R + PLACED ( 12312 10530 ) FS ;
    - spare_0_oai22x1_7 OAI22x1_ASAP7_75t_R + PLACED ( 12852 10530 ) FS ;
    - spare_0_xor2x1_8 XOR2x1_ASAP7_75t_R + PLACED ( 13392 10530 ) FS ;
    - spare_0_bufx4_9 BUFx4_ASAP7_75t_R + PLACED ( 14040 10530 ) FS ;
    - spare_0_sdfhx1_10 SDFHx1_ASAP7_75t_R + PLACED ( 14418 10530 ) FS ;
    - spare_1_tielo TIELOx1_ASAP7_75t_R + PLACED ( 41958 10260 ) N ;
    - spare_1_tiehi TIEHIx1_ASAP7_75t_R + PLACED ( 42120 10260 ) N ;
    - spare_1_invx1_0 INVx1_ASAP7_75t_R + PLACED ( 42282 10260 ) N ;
    - spare_1_invx1_1 INVx1_ASAP7_75t_R + PLACED ( 42444 10260 ) N ;
    - spare_1_nand2x1_2 NAND2x1_ASAP7_75t_R + PLACED ( 42606 10260 ) N ;
    - spare_1_nand2x1_3 NAND2x1_ASAP7_75t_R + PLACED ( 42930 10260 ) N ;
    - spare_1_nor2x1_4 NOR2x1_ASAP7_75t_R + PLACED ( 43254 10260 ) N ;
    - spare_1_nor2x1_5 NOR2x1_ASAP7_75t_R + PLACED ( 41958 10530 ) FS ;
    - spare_1_aoi22x1_6 AOI22x1_ASAP7_75t_R + PLACED ( 42282 10530 ) FS ;
    - spare_1_oai22x1_7 OAI22x1_ASAP7_75t_R + PLACED ( 42822 10530 ) FS ;
    - spare_1_xor2x1_8 XOR2x1_ASAP7_75t_R + PLACED ( 43362 10530 ) FS ;
    - spare_1_bufx4_9 BUFx4_ASAP7_75t_R + PLACED ( 44010 10530 ) FS ;
    - spare_1_sdfhx1_10 SDFHx1_ASAP7_75t_R + PLACED ( 44388 10530 ) FS ;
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
NETS 9 ;
    - clk ( PIN clk ) ( u_core.u_reg CLK ) ( spare_0_sdfhx1_10 CLK ) + USE SIGNAL ;
    - n_q ( u_core.u_reg QN ) ( u_core.u_and A ) + USE SIGNAL ;
    - n_and ( u_core.u_and Y ) ( u_core.u_buf A )
      + ROUTED M2 ( 20300 20115 ) ( 30100 * )
      NEW M3 ( 30100 20115 ) ( * 15200 ) ;
    - n_buf ( u_core.u_buf Y ) ( u_core.u_inv A ) ( u_core.u_and B ) + USE SIGNAL ;
    - n_inv ( u_core.u_inv Y ) ( u_core.u_reg D ) + USE SIGNAL ;
    - spare_0_hi ( spare_0_tiehi H ) ( spare_0_nand2x1_2 A ) ( spare_0_nand2x1_2 B ) ( spare_0_nand2x1_3 A ) ( spare_0_nand2x1_3 B ) ( spare_0_aoi22x1_6 A1 )
      ( spare_0_aoi22x1_6 A2 ) ( spare_0_aoi22x1_6 B1 ) ( spare_0_aoi22x1_6 B2 ) + USE SIGNAL ;
    - spare_0_lo ( spare_0_tielo L ) ( spare_0_invx1_0 A ) ( spare_0_invx1_1 A ) ( spare_0_nor2x1_4 A ) ( spare_0_nor2x1_4 B ) ( spare_0_nor2x1_5 A )
      ( spare_0_nor2x1_5 B ) ( spare_0_oai22x1_7 A1 ) ( spare_0_oai22x1_7 A2 ) ( spare_0_oai22x1_7 B1 ) ( spare_0_oai22x1_7 B2 ) ( spare_0_xor2x1_8 A )
      ( spare_0_xor2x1_8 B ) ( spare_0_bufx4_9 A ) ( spare_0_sdfhx1_10 D ) ( spare_0_sdfhx1_10 SE ) ( spare_0_sdfhx1_10 SI ) + USE SIGNAL ;
    - spare_1_hi ( spare_1_tiehi H ) ( spare_1_nand2x1_2 A ) ( spare_1_nand2x1_2 B ) ( spare_1_nand2x1_3 A ) ( spare_1_nand2x1_3 B ) ( spare_1_aoi22x1_6 A1 )
      ( spare_1_aoi22x1_6 A2 ) ( spare_1_aoi22x1_6 B1 ) ( spare_1_aoi22x1_6 B2 ) + USE SIGNAL ;
    - spare_1_lo ( spare_1_tielo L ) ( spare_1_invx1_0 A ) ( spare_1_invx1_1 A ) ( spare_1_nor2x1_4 A ) ( spare_1_nor2x1_4 B ) ( spare_1_nor2x1_5 A )
      ( spare_1_nor2x1_5 B ) ( spare_1_oai22x1_7 A1 ) ( spare_1_oai22x1_7 A2 ) ( spare_1_oai22x1_7 B1 ) ( spare_1_oai22x1_7 B2 ) ( spare_1_xor2x1_8 A )
      ( spare_1_xor2x1_8 B ) ( spare_1_bufx4_9 A ) ( spare_1_sdfhx1_10 CLK ) ( spare_1_sdfhx1_10 D ) ( spare_1_sdfhx1_10 SE ) ( spare_1_sdfhx1_10 SI ) + USE SIGNAL ;
END NETS
END DESIGN
