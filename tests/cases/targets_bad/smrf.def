# A square die with two partitions 30 um apart and an ALU pin on the north edge
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN smrf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
- u_quad0 smrf_quad + FIXED ( 0 0 ) N ;
- u_sfu smrf_sfu + FIXED ( 70000 0 ) N ;
- root BUFx2_ASAP7_75t_L + PLACED ( 50000 90000 ) N ;
END COMPONENTS
PINS 1 ;
- alu0_opd_valid + NET alu0_opd_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -10 -10 ) ( 10 10 ) + PLACED ( 50000 100000 ) N ;
END PINS
NETS 1 ;
- alu0_opd_valid ( PIN alu0_opd_valid ) ( root Y ) ;
END NETS
END DESIGN
