VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pin_order_good ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
PINS 5 ;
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
END PINS
NETS 4 ;
- data_in[1] ( PIN data_in[1] ) ;
- data_in[0] ( PIN data_in[0] ) ;
- data_out ( PIN data_out ) ;
- enable ( PIN enable ) ;
END NETS
SPECIALNETS 1 ;
- VDD ( PIN VDD ) + USE POWER ;
END SPECIALNETS
END DESIGN
