VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN checks_layer_rc_wires ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
PINS 8 ;
- m2_a + NET m2_a + DIRECTION INPUT + USE SIGNAL
  + LAYER M2 ( -9 -9 ) ( 9 9 ) + FIXED ( 5000 10008 ) N ;
- m2_b + NET m2_b + DIRECTION INPUT + USE SIGNAL
  + LAYER M2 ( -9 -9 ) ( 9 9 ) + FIXED ( 5000 10080 ) N ;
- m3_a + NET m3_a + DIRECTION INPUT + USE SIGNAL
  + LAYER M3 ( -9 -9 ) ( 9 9 ) + FIXED ( 10008 5000 ) N ;
- m3_b + NET m3_b + DIRECTION INPUT + USE SIGNAL
  + LAYER M3 ( -9 -9 ) ( 9 9 ) + FIXED ( 10080 5000 ) N ;
- m4_a + NET m4_a + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -9 -9 ) ( 9 9 ) + FIXED ( 5000 20016 ) N ;
- m4_b + NET m4_b + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -9 -9 ) ( 9 9 ) + FIXED ( 5000 20112 ) N ;
- m5_a + NET m5_a + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -9 -9 ) ( 9 9 ) + FIXED ( 20016 5000 ) N ;
- m5_b + NET m5_b + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -9 -9 ) ( 9 9 ) + FIXED ( 20112 5000 ) N ;
END PINS
NETS 8 ;
- m2_a ( PIN m2_a )
  + ROUTED M2 ( 5000 10008 ) ( 35000 * ) ;
- m2_b ( PIN m2_b )
  + ROUTED M2 ( 5000 10080 ) ( 35000 * ) ;
- m3_a ( PIN m3_a )
  + ROUTED M3 ( 10008 5000 ) ( * 35000 ) ;
- m3_b ( PIN m3_b )
  + ROUTED M3 ( 10080 5000 ) ( * 35000 ) ;
- m4_a ( PIN m4_a )
  + ROUTED M4 ( 5000 20016 ) ( 35000 * ) ;
- m4_b ( PIN m4_b )
  + ROUTED M4 ( 5000 20112 ) ( 35000 * ) ;
- m5_a ( PIN m5_a )
  + ROUTED M5 ( 20016 5000 ) ( * 35000 ) ;
- m5_b ( PIN m5_b )
  + ROUTED M5 ( 20112 5000 ) ( * 35000 ) ;
END NETS
END DESIGN
