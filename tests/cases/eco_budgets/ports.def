VERSION 5.8 ;
DESIGN cuyo_rou ;
UNITS DISTANCE MICRONS 1000 ;
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 1000 0 ) N ;
    - raster_valid + NET raster_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 2000 0 ) N ;
    - raster_stamp_x[0] + NET raster_stamp_x[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 3000 0 ) N ;
    - raster_ready + NET raster_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 4000 0 ) N ;
    - ticket_valid + NET ticket_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 5000 0 ) N ;
    - retire_valid + NET retire_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 6000 0 ) N ;
END PINS
END DESIGN
