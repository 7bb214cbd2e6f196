VERSION 5.8 ;
DESIGN strip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 25000 ) ;
PINS 3 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -150 -12 ) ( 150 12 )
        + FIXED ( 150 5000 ) N ;
    - b + NET b + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -12 -150 ) ( 12 150 )
        + FIXED ( 40000 24850 ) N ;
    - c + NET c + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -12 -150 ) ( 12 150 )
        + FIXED ( 50000 12000 ) N ;
END PINS
END DESIGN
