VERSION 5.8 ;
DESIGN pins_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 9000 ) ;
PINS 3 ;
    - in_a + NET in_a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -20 -12 ) ( 20 12 )
        + PLACED ( 20 2000 ) N ;
    - in_b + NET in_b + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -20 -12 ) ( 20 12 )
        + PLACED ( 20 4064 ) N ;
    - out_c + NET out_c + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -20 ) ( 12 20 )
        + PLACED ( 10000 20 ) N ;
END PINS
END DESIGN
