VERSION 5.8 ;
DESIGN cuyo_rou ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 278000 0 ) ( 278000 125000 ) ( 139000 125000 ) ( 139000 242000 ) ( 0 242000 ) ;
ROW ROW_0 asap7sc7p5t 1000 1000 N DO 5111 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1000 240730 N DO 2537 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_bank0 epoch_bank + FIXED ( 1000 1000 ) N ;
    - u_bank1 epoch_bank + FIXED ( 67000 1000 ) N ;
    - u_bank2 epoch_bank + FIXED ( 147000 1000 ) FN ;
    - u_bank3 epoch_bank + FIXED ( 211000 1000 ) FN ;
    - u_slot_tracker slot_tracker + FIXED ( 9000 125000 ) N ;
END COMPONENTS
END DESIGN
