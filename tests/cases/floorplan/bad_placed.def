VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pucch_rx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 287820 143910 ) ;
ROW ROW_0 asap7sc7p5t 2160 1080 FS DO 5250 BY 1 STEP 54 0 ;
ROW ROW_524 asap7sc7p5t 2160 142560 N DO 5250 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_ring.u_bank0.u_macro fakeram_256x128 + FIXED ( 2160 58824 ) N ;
    - u_ring.u_bank1.u_macro fakeram_256x128 + FIXED ( 28880 58824 ) FS ;
    - u_ring.held_address\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 20000 100008 ) N ;
END COMPONENTS
PINS 3 ;
    - re_valid + NET re_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 50000 ) N ;
    - llr_valid + NET llr_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 200000 143910 ) N ;
    - uci_data[0] + NET uci_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 287820 90000 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT
      RECT ( 18880 58824 ) ( 28880 142824 ) ;
END BLOCKAGES
NETS 0 ;
END NETS
END DESIGN
