VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bumps_uncut_rows ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 80000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 175 BY 1 STEP 432 0 ;
ROW ROW_1 asap7sc7p5t 2160 3240 N DO 175 BY 1 STEP 432 0 ;
SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M9 1800 + SHAPE STRIPE ( 25160 2160 ) ( * 77840 )
  NEW M9 1800 + SHAPE STRIPE ( 75160 2160 ) ( * 77840 ) ;
- VSS ( * VSS ) + USE GROUND
  + ROUTED M9 1800 + SHAPE STRIPE ( 30160 2160 ) ( * 77840 )
  NEW M9 1800 + SHAPE STRIPE ( 72160 2160 ) ( * 77840 ) ;
END SPECIALNETS
END DESIGN
