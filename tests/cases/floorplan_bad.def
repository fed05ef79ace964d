VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN smr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 270000 225000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_500 asap7sc7p5t 0 135000 N DO 5000 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_map_bank0.u_ram.u_macro fakeram7_256x256 + FIXED ( 173232 0 ) MX ;
    - u_pose_table.u_ram.u_macro fakeram7_64x256 + FIXED ( 128736 177120 ) N ;
    - flop_a SDFHx1_ASAP7_75t_R + PLACED ( 200000 150000 ) N ;
    - flop_b SDFHx1_ASAP7_75t_R + PLACED ( 100000 10000 ) N ;
END COMPONENTS
PINS 4 ;
    - pt_valid + NET pt_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 100 100000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 50000 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 51000 42 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -800 -100 ) ( 800 100 )
        + FIXED ( 1000 1000 ) N ;
END PINS
NETS 3 ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SI ) + USE SIGNAL ;
    - chain_0 ( flop_a QN ) ( flop_b SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( flop_b QN ) + USE SIGNAL ;
END NETS
END DESIGN
