VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO hje
  CLASS BLOCK ;
  FOREIGN hje 0 0 ;
  ORIGIN 0 0 ;
  SIZE 6.656 BY 20.000 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT 5.304 0.000 5.848 20.000 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT 4.360 0.000 4.904 20.000 ;
    END
  END VSS
  PIN result[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 1.024 0.000 1.056 0.200 ;
    END
  END result[0]
  PIN status
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 5.000 0.100 5.024 ;
    END
  END status
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 6.656 20.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 6.656 20.000 ;
    LAYER M6 ;
      RECT 0.000 0.000 6.656 20.000 ;
    LAYER M7 ;
      RECT 1.088 0.000 2.976 20.000 ;
      RECT 3.072 0.000 4.096 20.000 ;
    LAYER M7 EXCEPTPGNET ;
      RECT MASK 1 4.160 0.000 6.048 20.000 ;
  END
END hje

END LIBRARY
