# ============================================================================
# qce_top.def -- one signal net routed on M8
# ============================================================================
# The net runs on M7 and jogs up to M8, which carries supply only.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN qce_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 244512 477360 ) ;
PINS 1 ;
    - db_valid + NET db_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 100008 0 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 2800 0 ) ( 2800 477360 ) ;
END SPECIALNETS
NETS 2 ;
    - db_valid ( PIN db_valid )
      + ROUTED M5 ( 100008 0 ) ( * 20000 ) M5_M4widePWR0p576
      NEW M7 ( 100008 20000 ) ( * 300000 ) ;
    - spine_bus ( PIN db_valid )
      + ROUTED M7 ( 120000 100000 ) ( * 200000 )
      NEW M8 ( 120000 200000 ) ( 130000 * ) ;
END NETS
END DESIGN
