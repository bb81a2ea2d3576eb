# A partition far below its row target, with SLVT cells alone
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN smrf_quad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
- first BUFx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
- second INVx1_ASAP7_75t_SL + PLACED ( 540 0 ) N ;
END COMPONENTS
PINS 1 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M2 ( -10 -10 ) ( 10 10 ) + PLACED ( 5000 0 ) N ;
END PINS
NETS 1 ;
- clk ( PIN clk ) ( first A ) ;
END NETS
END DESIGN
