# One partition under three M6 straps, held by two M7 supply straps
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN smrf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 21600 ) ;
VIAS 2 ;
    - via5_6_120_288_1_2_58_322 + VIARULE M6_M5widePWR1p152 + CUTSIZE 24 288  + LAYERS M5 V5 M6  + CUTSPACING 34 34  + ENCLOSURE 19 0 0 0  + ROWCOL 1 2  ;
    - via6_7_544_288_3_2_340_80 + VIARULE M7_M6 + CUTSIZE 32 32  + LAYERS M6 V6 M7  + CUTSPACING 308 48  + ENCLOSURE 11 48 86 11  + ROWCOL 3 2  ;
END VIAS
COMPONENTS 2 ;
    - u_part partition + FIXED ( 5400 2700 ) N ;
    - u_cell BUFx2_ASAP7_75t_L + PLACED ( 19500 1000 ) N ;
END COMPONENTS
PINS 1 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M7 ( -272 -10800 ) ( 272 10800 )
        + LAYER M7 ( 15928 -10800 ) ( 16472 10800 )
        + FIXED ( 2700 10800 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M7 544 + SHAPE STRIPE ( 2700 0 ) ( 2700 21600 )
      NEW M7 544 + SHAPE STRIPE ( 18900 0 ) ( 18900 21600 )
      NEW M6 288 + SHAPE STRIPE ( 0 5400 ) ( 21600 5400 )
      NEW M6 288 + SHAPE STRIPE ( 0 10800 ) ( 21600 10800 )
      NEW M6 288 + SHAPE STRIPE ( 0 16200 ) ( 21600 16200 )
      NEW M5 0 + SHAPE STRIPE ( 8100 5400 ) via5_6_120_288_1_2_58_322
      NEW M5 0 + SHAPE STRIPE ( 8100 10800 ) via5_6_120_288_1_2_58_322
      NEW M5 0 + SHAPE STRIPE ( 8100 16200 ) via5_6_120_288_1_2_58_322
      NEW M5 0 + SHAPE STRIPE ( 13500 5400 ) via5_6_120_288_1_2_58_322
      NEW M5 0 + SHAPE STRIPE ( 13500 10800 ) via5_6_120_288_1_2_58_322
      NEW M5 0 + SHAPE STRIPE ( 13500 16200 ) via5_6_120_288_1_2_58_322
      NEW M6 0 + SHAPE STRIPE ( 2700 5400 ) via6_7_544_288_3_2_340_80
      NEW M6 0 + SHAPE STRIPE ( 2700 10800 ) via6_7_544_288_3_2_340_80
      NEW M6 0 + SHAPE STRIPE ( 2700 16200 ) via6_7_544_288_3_2_340_80
      NEW M6 0 + SHAPE STRIPE ( 18900 5400 ) via6_7_544_288_3_2_340_80
      NEW M6 0 + SHAPE STRIPE ( 18900 10800 ) via6_7_544_288_3_2_340_80
      NEW M6 0 + SHAPE STRIPE ( 18900 16200 ) via6_7_544_288_3_2_340_80 ;
END SPECIALNETS
END DESIGN
