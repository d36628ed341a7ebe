VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pin_order_off_edge ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
PINS 7 ;
- data_in[1] + NET data_in[1] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 6000 9958 ) N ;
- data_in[0] + NET data_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 4000 9958 ) N ;
- data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 5000 42 ) N ;
- enable + NET enable + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 19958 5000 ) N ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
  + LAYER M5 ( -60 -5000 ) ( 60 5000 ) + PLACED ( 10000 5000 ) N ;
- debug_out + NET debug_out + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 10000 5000 ) N ;
- corner_in + NET corner_in + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 12 9958 ) N ;
END PINS
NETS 6 ;
- data_in[1] ( PIN data_in[1] ) ;
- data_in[0] ( PIN data_in[0] ) ;
- data_out ( PIN data_out ) ;
- enable ( PIN enable ) ;
- debug_out ( PIN debug_out ) ;
- corner_in ( PIN corner_in ) ;
END NETS
SPECIALNETS 1 ;
- VDD ( PIN VDD ) + USE POWER ;
END SPECIALNETS
END DESIGN
