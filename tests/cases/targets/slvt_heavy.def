VERSION 5.8 ;
DESIGN epoch_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 8 ;
    - inverter_0 INVx1_ASAP7_75t_SL + PLACED ( 1000 1000 ) N ;
    - inverter_1 INVx1_ASAP7_75t_SL + PLACED ( 2000 1000 ) N ;
    - nand_0 NAND2xp5_ASAP7_75t_R + PLACED ( 3000 1000 ) N ;
    - nand_1 NAND2xp5_ASAP7_75t_L + PLACED ( 4000 1000 ) N ;
    - buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 5000 1000 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 1000 2000 ) N ;
    - filler_0 FILLER_ASAP7_75t_R + PLACED ( 2000 2000 ) N ;
    - ram_0 fakeregfile_128x64 + FIXED ( 8000 1000 ) N ;
END COMPONENTS
END DESIGN
