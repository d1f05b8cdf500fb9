VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pucch_rx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
ROW ROW_0 asap7sc7p5t 2160 1080 FS DO 666 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 1350 N DO 666 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
    - u_scan.chain0_reg SDFHx1_ASAP7_75t_R + PLACED ( 4000 1080 ) FS ;
    - u_scan.chain1_reg SDFHx1_ASAP7_75t_R + PLACED ( 7000 1080 ) FS ;
    - u_scan.chain2_reg SDFHx1_ASAP7_75t_R + PLACED ( 10000 1080 ) FS ;
    - u_scan.chain3_reg SDFHx1_ASAP7_75t_R + PLACED ( 13000 1080 ) FS ;
    - u_scan.chain4_reg SDFHx1_ASAP7_75t_R + PLACED ( 16000 1080 ) FS ;
    - u_scan.chain5_reg SDFHx1_ASAP7_75t_R + PLACED ( 19000 1080 ) FS ;
    - u_scan.chain6_reg SDFHx1_ASAP7_75t_R + PLACED ( 22000 1080 ) FS ;
    - u_scan.chain7_reg SDFHx1_ASAP7_75t_R + PLACED ( 25000 1080 ) FS ;
    - u_dec.stray_reg SDFHx1_ASAP7_75t_R + PLACED ( 4000 1350 ) N ;
    - spare_0_tielo TIELOx1_ASAP7_75t_R + PLACED ( 8000 1350 ) N ;
    - spare_0_sdfhx1_10 SDFHx1_ASAP7_75t_R + PLACED ( 8162 1350 ) N ;
END COMPONENTS
NETS 17 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_scan.chain0_reg SI ) + USE SIGNAL ;
    - scan_out[0] ( u_scan.chain0_reg QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_scan.chain1_reg SI ) + USE SIGNAL ;
    - scan_out[1] ( u_scan.chain1_reg QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_scan.chain2_reg SI ) + USE SIGNAL ;
    - scan_out[2] ( u_scan.chain2_reg QN ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_scan.chain3_reg SI ) + USE SIGNAL ;
    - scan_out[3] ( u_scan.chain3_reg QN ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_scan.chain4_reg SI ) + USE SIGNAL ;
    - scan_out[4] ( u_scan.chain4_reg QN ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_scan.chain5_reg SI ) + USE SIGNAL ;
    - scan_out[5] ( u_scan.chain5_reg QN ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( u_scan.chain6_reg SI ) + USE SIGNAL ;
    - scan_out[6] ( u_scan.chain6_reg QN ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_scan.chain7_reg SI ) + USE SIGNAL ;
    - scan_out[7] ( u_scan.chain7_reg QN ) ( PIN scan_out[7] ) + USE SIGNAL ;
    - spare_0_lo ( spare_0_tielo L ) ( spare_0_sdfhx1_10 CLK ) ( spare_0_sdfhx1_10 D ) ( spare_0_sdfhx1_10 SE )
      ( spare_0_sdfhx1_10 SI ) ( u_dec.stray_reg SI ) + USE SIGNAL ;
END NETS
END DESIGN
