# case for make check-slvt-fails: ten standard cells, one of them SLVT (10%); the tap, filler and decap do not count
VERSION 5.8 ;
DESIGN vt_case ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 13 ;
    - c0 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - c1 INVx1_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
    - c2 INVx1_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
    - c3 INVx1_ASAP7_75t_R + PLACED ( 3000 0 ) N ;
    - c4 INVx1_ASAP7_75t_R + PLACED ( 4000 0 ) N ;
    - c5 INVx1_ASAP7_75t_R + PLACED ( 5000 0 ) N ;
    - c6 NAND2xp5_ASAP7_75t_L + PLACED ( 6000 0 ) N ;
    - c7 NAND2xp5_ASAP7_75t_L + PLACED ( 7000 0 ) N ;
    - c8 NAND2xp5_ASAP7_75t_L + PLACED ( 8000 0 ) N ;
    - c9 BUFx2_ASAP7_75t_SL + PLACED ( 9000 0 ) N ;
    - c10 TAPCELL_ASAP7_75t_R + PLACED ( 10000 0 ) N ;
    - c11 FILLER_ASAP7_75t_SL + PLACED ( 11000 0 ) N ;
    - c12 DECAPx2_ASAP7_75t_SL + PLACED ( 12000 0 ) N ;
END COMPONENTS
END DESIGN
