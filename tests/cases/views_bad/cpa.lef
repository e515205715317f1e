# Hand-written abstract: met2 is blocked over the keep-out
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO cpa
  FOREIGN cpa 0 0 ;
  CLASS BLOCK ;
  SIZE 300 BY 200 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  140 0 140.3 0.8 ;
    END
  END clk_core
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER met5 ;
        RECT  10 50 290 51.6 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER met5 ;
        RECT  10 100 290 101.6 ;
    END
  END VSS
  OBS
    LAYER met1 ;
     RECT  0 0 300 170 ;
     RECT  30 170 300 200 ;
    LAYER met2 ;
     RECT  0 0 300 200 ;
    LAYER met3 ;
     RECT  0 0 300 170 ;
     RECT  30 170 300 200 ;
    LAYER met4 ;
     RECT  0 0 300 170 ;
     RECT  30 170 300 200 ;
  END
END cpa
END LIBRARY
