VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN epoch_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 73000 ) ;
ROW ROW_0 asap7sc7p5t 11360 1000 N DO 320 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 11360 10000 N DO 512 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 11360 40000 N DO 320 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1000 71000 N DO 704 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
    - u_west_low fakeregfile_128x64 + FIXED ( 1000 1000 ) N ;
    - u_west_high fakeregfile_128x64 + FIXED ( 1000 34600 ) FN ;
    - u_east_low fakeregfile_128x64 + FIXED ( 30640 1000 ) N ;
    - u_east_high fakeregfile_128x64 + FIXED ( 30640 34600 ) N ;
    - scan_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 12000 40000 ) N ;
    - scan_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 14000 40000 ) N ;
    - scan_flop_2 SDFHx1_ASAP7_75t_R + PLACED ( 16000 40000 ) N ;
    - scan_flop_3 SDFHx1_ASAP7_75t_R + PLACED ( 18000 40000 ) N ;
    - scan_out_buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 20000 40000 ) N ;
    - clock_buffer BUFx4_ASAP7_75t_R + PLACED ( 22000 40000 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 11360 1000 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + PLACED ( 11360 40000 ) N ;
END COMPONENTS
PINS 7 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 20000 72952 ) S ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 2000 72952 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 3000 72952 ) S ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 4000 72952 ) S ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 0 ) ( 12 48 )
        + PLACED ( 5000 72952 ) S ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 6000 72952 ) S ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 21000 48 ) N ;
END PINS
NETS 9 ;
    - clk ( PIN clk ) ( clock_buffer A ) ;
    - clock_leaf ( clock_buffer Y ) ( scan_flop_0 CLK ) ( scan_flop_1 CLK ) ( scan_flop_2 CLK ) ( scan_flop_3 CLK ) ;
    - scan_en ( PIN scan_en ) ( scan_flop_0 SE ) ( scan_flop_1 SE ) ( scan_flop_2 SE ) ( scan_flop_3 SE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( scan_flop_0 SI ) ;
    - chain_0_link ( scan_flop_0 QN ) ( scan_flop_1 SI ) ( scan_flop_1 D ) ;
    - chain_0_tail ( scan_flop_1 QN ) ( scan_out_buffer_0 A )
      + ROUTED M2 ( 14500 40100 ) ( 20100 * )
      NEW M7 ( 20100 40100 ) ( * 60000 ) ;
    - scan_out[0] ( scan_out_buffer_0 Y ) ( PIN scan_out[0] ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( scan_flop_2 SI ) ;
    - scan_out[1] ( PIN scan_out[1] ) ;
END NETS
END DESIGN
