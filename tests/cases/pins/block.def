VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 20000 ) ( 10000 20000 ) ( 10000 12000 ) ( 24000 12000 ) ( 24000 0 ) ;
PINS 10 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M7 ( -272 -5000 ) ( 272 5000 )
        + LAYER M7 ( 7728 -5000 ) ( 8272 5000 )
        + FIXED ( 5000 6000 ) N ;
    - a_in + NET a_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -50 -12 ) ( 50 12 )
        + PLACED ( 50 4096 ) N ;
    - b_in + NET b_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -50 -12 ) ( 50 12 )
        + PLACED ( 50 4000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -50 -12 ) ( 50 12 )
        + FIXED ( 9850 13000 ) N ;
    - ticket + NET ticket + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -50 -12 ) ( 50 12 )
        + FIXED ( 11000 11850 ) E ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 100 )
        + PLACED ( 15000 0 ) N ;
    - ready + NET ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 100 )
        + PLACED ( 16000 0 ) N ;
    - sum_out[0] + NET sum_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 100 )
        + PLACED ( 16096 0 ) N ;
    - sum_out[1] + NET sum_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 0 ) ( 16 100 )
        + PLACED ( 16192 0 ) N ;
    - sum_out[2] + NET sum_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 0 )
        + PLACED ( 16288 0 ) FS ;
END PINS
END DESIGN
