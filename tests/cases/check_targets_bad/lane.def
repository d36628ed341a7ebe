VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rxc_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 92000 ) ;
ROW row0 asap7sc7p5t 0 0 N DO 370 BY 1 STEP 270 0 ;
ROW row1 asap7sc7p5t 0 270 FS DO 370 BY 1 STEP 270 0 ;
ROW row2 asap7sc7p5t 0 10000 N DO 370 BY 1 STEP 270 0 ;
COMPONENTS 8 ;
- u_rob0 fakeregfile_128x64 + PLACED ( 10000 2000 ) N + HALO 2000 2000 2000 2000 ;
- u_rob1 fakeregfile_128x64 + PLACED ( 30000 2000 ) N + HALO 2000 2000 2000 2000 ;
- u_rob2 fakeregfile_128x64 + PLACED ( 50000 2000 ) FN ;
- u_win fakeregfile_64x64 + PLACED ( 70000 50000 ) E + HALO 2000 2000 2000 2000 ;
- f0 SDFHx1_ASAP7_75t_SL + PLACED ( 1000 0 ) N ;
- f1 SDFHx1_ASAP7_75t_SL + PLACED ( 3000 0 ) N ;
- f_off DFFHQNx1_ASAP7_75t_SL + PLACED ( 5000 0 ) N ;
- b0 BUFx2_ASAP7_75t_SL + PLACED ( 58500 3000 ) N ;
END COMPONENTS
PINS 5 ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 20000 91988 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 20000 12 ) N ;
- in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 40000 ) N ;
- out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M6 ( -12 -12 ) ( 12 12 ) + PLACED ( 40000 12 ) N ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 60000 91988 ) N ;
END PINS
NETS 7 ;
- scan_in[0] ( PIN scan_in[0] ) ( f0 SI ) ;
- chain0 ( f0 QN ) ( b0 A ) ;
- chain1 ( b0 Y ) ( f1 SI ) ;
- scan_out[0] ( PIN scan_out[0] ) ( f1 QN ) ;
- core_clk ( PIN core_clk ) ( f0 CLK ) ( f1 CLK ) ( f_off CLK ) ;
- in_valid ( PIN in_valid ) ( f_off D ) ;
- out_valid ( PIN out_valid ) ( f_off QN ) ;
END NETS
END DESIGN
