VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cse_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12000 8000 ) ;
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 240 )
        + FIXED ( 6012 240 ) N ;
    - data_in[0] + NET data_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -240 -12 ) ( 240 12 )
        + FIXED ( 240 4020 ) N ;
    - data_out[0] + NET data_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -240 -12 ) ( 240 12 )
        + FIXED ( 11760 4020 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 2000 + SHAPE STRIPE ( 3000 0 ) ( 3000 8000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 2000 + SHAPE STRIPE ( 9000 0 ) ( 9000 8000 ) ;
END SPECIALNETS
NETS 3 ;
    - clk ( PIN clk ) + USE SIGNAL
      + ROUTED M5 ( 6012 240 ) ( * 2000 ) ;
    - data_in[0] ( PIN data_in[0] ) + USE SIGNAL
      + ROUTED M4 ( 240 4020 ) ( 2000 * ) ;
    - data_out[0] ( PIN data_out[0] ) + USE SIGNAL
      + ROUTED M4 ( 10000 4020 ) ( 11760 * ) ;
END NETS
END DESIGN
