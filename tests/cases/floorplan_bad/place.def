# A quadrant placement that breaks each floorplan rule once: a macro turned
# R180 and off the edges, a cell in a keep-out, pins on the wrong side and
# layer, supply pins on M4, a chain that mixes two clocks, too few chains and a
# flop left without scan.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN smrf_quad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 258012 218160 ) ;
ROW ROW_0 asap7sc7p5t 0 90000 N DO 4778 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 90270 FS DO 4778 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - g_lane\[0\].u_bank_even.u_macro fakeram_256x128 + FIXED ( 16000 0 ) FN ;
    - g_lane\[0\].u_bank_odd.u_macro fakeram_256x128 + FIXED ( 60000 100000 ) S ;
    - stray_buffer BUFx2_ASAP7_75t_L + PLACED ( 33500 40000 ) N ;
    - plain_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 120000 90000 ) N ;
    - core_flop SDFHx1_ASAP7_75t_L + PLACED ( 200000 100000 ) N ;
    - ring_flop SDFHx1_ASAP7_75t_L + PLACED ( 202000 100000 ) N ;
END COMPONENTS
PINS 7 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M4 ( -60 -100 ) ( 60 100 )
        + FIXED ( 1000 1000 ) N ;
    - alu_opd_a[0] + NET alu_opd_a[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 257970 100000 ) N ;
    - op_valid + NET op_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 129000 218118 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 257970 190000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 257970 190192 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 257970 180000 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 257970 180192 ) N ;
END PINS
NETS 6 ;
    - scan_in[0] ( PIN scan_in[0] ) ( core_flop SI ) + USE SIGNAL ;
    - core_q ( core_flop QN ) ( ring_flop SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( ring_flop QN ) + USE SIGNAL ;
    - clk ( PIN clk ) ( core_flop CLK ) ( plain_flop CLK ) + USE CLOCK ;
    - ring_clk ( PIN ring_clk ) ( ring_flop CLK ) + USE CLOCK ;
    - op_valid ( PIN op_valid ) ( stray_buffer A ) + USE SIGNAL ;
END NETS
END DESIGN
