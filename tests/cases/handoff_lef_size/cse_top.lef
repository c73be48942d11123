VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO cse_top
  FOREIGN cse_top 0 0 ;
  CLASS BLOCK ;
  SIZE 12 BY 7.5 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6 0 6.024 0.48 ;
    END
  END clk
  PIN data_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.008 0.48 4.032 ;
    END
  END data_in[0]
  PIN data_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  11.52 4.008 12 4.032 ;
    END
  END data_out[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  2 3 4 5 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  8 3 10 5 ;
    END
  END VSS
  OBS
    LAYER M4 ;
     RECT  0 0 12 7.5 ;
    LAYER M5 ;
     RECT  0 0 12 7.5 ;
    LAYER M9 ;
     RECT  0 0 12 7.5 ;
  END
END cse_top
END LIBRARY
