VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rxc_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 92000 ) ;
ROW row0 asap7sc7p5t 0 0 N DO 370 BY 1 STEP 270 0 ;
ROW row1 asap7sc7p5t 0 270 FS DO 370 BY 1 STEP 270 0 ;
COMPONENTS 5 ;
- u0 BUFx2_ASAP7_75t_SL + PLACED ( 1000 0 ) N ;
- u1 BUFx2_ASAP7_75t_SL + PLACED ( 3000 0 ) N ;
- u2 INVx1_ASAP7_75t_SL + PLACED ( 5000 0 ) N ;
- u3 INVx1_ASAP7_75t_L + PLACED ( 7000 0 ) N ;
- fill0 FILLER_ASAP7_75t_R + PLACED ( 9000 0 ) N ;
END COMPONENTS
END DESIGN
