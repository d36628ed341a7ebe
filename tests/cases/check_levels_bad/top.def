VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rxc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 174000 ) ;
ROW row0 asap7sc7p5t 2160 2160 N DO 3000 BY 1 STEP 270 0 ;
COMPONENTS 2 ;
- u0 BUFx2_ASAP7_75t_SL + PLACED ( 3000 2160 ) N ;
- u1 BUFx2_ASAP7_75t_SL + PLACED ( 5000 2160 ) N ;
END COMPONENTS
PINS 5 ;
- rx_valid + NET rx_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 500000 12 ) N ;
- tx_valid + NET tx_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 500000 173988 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 300000 173988 ) N ;
- sts_drop[0] + NET sts_drop[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 80000 ) N ;
- debug_out + NET debug_out + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 600000 12 ) N ;
END PINS
NETS 5 ;
- rx_valid ( PIN rx_valid ) ( u0 A ) ;
- tx_valid ( PIN tx_valid ) ( u0 Y ) ;
- scan_in[0] ( PIN scan_in[0] ) ( u1 A ) ;
- sts_drop[0] ( PIN sts_drop[0] ) ( u1 Y ) ;
- debug_out ( PIN debug_out ) ;
END NETS
END DESIGN
