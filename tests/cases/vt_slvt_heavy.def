VERSION 5.8 ;
DESIGN cse_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 2160 2160 ) N ;
    - gate_0 NAND2xp5_ASAP7_75t_SL + PLACED ( 3000 2160 ) N ;
    - gate_1 INVx1_ASAP7_75t_SL + PLACED ( 4000 2160 ) N ;
    - gate_2 BUFx2_ASAP7_75t_L + PLACED ( 5000 2160 ) N ;
    - gate_3 INVx1_ASAP7_75t_R + PLACED ( 6000 2160 ) N ;
END COMPONENTS
END DESIGN
