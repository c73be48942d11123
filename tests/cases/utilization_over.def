VERSION 5.8 ;
DESIGN cse_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 90000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 86160 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_memory fakeram_256x128 + FIXED ( 2160 2160 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 20000 2160 ) N ;
END COMPONENTS
END DESIGN
