# One fault of each kind that the flow check must find: overlapping and mirrored macros, a buffer off VDD,
# a flop on an unclocked input, a loop through a buffer that misses a 1 ps clock, and no wires
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN flow_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 120000 ) ;
COMPONENTS 5 ;
- ram_a fakeram_256x128 + FIXED ( 1000 1000 ) N ;
- ram_b fakeram_256x128 + FIXED ( 9000 1000 ) FS ;
- flop DFFHQNx1_ASAP7_75t_L + PLACED ( 40000 100008 ) N ;
- loose DFFHQNx1_ASAP7_75t_L + PLACED ( 40000 101088 ) N ;
- buffer BUFx2_ASAP7_75t_L + PLACED ( 45000 100008 ) N ;
END COMPONENTS
PINS 4 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
- other_clk + NET other_clk + DIRECTION INPUT + USE SIGNAL ;
- d + NET d + DIRECTION INPUT + USE SIGNAL ;
- q + NET q + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
SPECIALNETS 2 ;
- VDD ( flop VDD ) ( loose VDD ) ( ram_a VDD ) ( ram_b VDD ) + USE POWER ;
- VSS ( flop VSS ) ( loose VSS ) ( buffer VSS ) ( ram_a VSS ) ( ram_b VSS ) + USE GROUND ;
END SPECIALNETS
NETS 5 ;
- clk ( PIN clk ) ( flop CLK ) ;
- other_clk ( PIN other_clk ) ( loose CLK ) ;
- d ( PIN d ) ( loose D ) ;
- q ( flop QN ) ( buffer A ) ( PIN q ) ;
- n1 ( buffer Y ) ( flop D ) ;
END NETS
END DESIGN
