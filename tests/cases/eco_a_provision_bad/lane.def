VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rxc_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW row0 asap7sc7p5t 2160 2160 N DO 50 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
- in_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 4000 2160 ) N ;
- out_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 8000 2160 ) N ;
END COMPONENTS
PINS 3 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
  + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 2000 9958 ) N ;
- in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 4000 9958 ) N ;
- out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 8000 42 ) N ;
END PINS
NETS 4 ;
- core_clk ( PIN core_clk ) ( in_flop CLK ) ( out_flop CLK ) + USE CLOCK ;
- in_valid ( PIN in_valid ) ( in_flop D ) ;
- beat ( in_flop QN ) ( out_flop D ) ;
- out_valid ( PIN out_valid ) ( out_flop QN ) ;
END NETS
END DESIGN
