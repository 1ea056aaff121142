# ============================================================================
# m8_shape.lef  Abstract with one shape on M8
# ============================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO sltx
  FOREIGN sltx 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 28 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 10.008 27.9 10.032 28 ;
    END
  END clk
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT 4.728 0 5.272 28 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT 14.728 0 15.272 28 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0 0 20 28 ;
    LAYER M6 ;
      RECT 0 0 20 28 ;
    LAYER M8 ;
      RECT 2 2 6 6 ;
  END
END sltx

END LIBRARY
