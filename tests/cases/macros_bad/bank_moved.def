# The base placement with bank g_lane[1].u_bank_even moved 0.054 um to the east
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN smrf_quad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - g_lane\[0\].u_bank_even.u_macro fakeram_256x128 + FIXED ( 16000 170880 ) FN ;
    - g_lane\[0\].u_bank_odd.u_macro fakeram_256x128 + FIXED ( 67714 170880 ) N ;
    - g_lane\[1\].u_bank_even.u_macro fakeram_256x128 + FIXED ( 84488 170880 ) FN ;
    - g_lane\[1\].u_bank_odd.u_macro fakeram_256x128 + FIXED ( 136148 170880 ) N ;
    - u_issue.valid_q_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 40000 10000 ) N ;
    - u_issue.ready_buffer BUFx2_ASAP7_75t_L
      + SOURCE TIMING + PLACED ( 41000 10270 ) FS ;
END COMPONENTS
PINS 2 ;
    - op_valid + NET op_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 100008 199958 ) S ;
    - op_ready + NET op_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 100200 199958 ) S ;
END PINS
END DESIGN
