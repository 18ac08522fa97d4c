VERSION 5.8 ;
MACRO l1_bad
  CLASS BLOCK ;
  SIZE 1.024 BY 0.54 ;
  PIN VDD
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT 0 0.04 1.024 0.064 ;
      LAYER M9 ;
        RECT 0.4 0 0.48 0.54 ;
    END
  END VDD
  PIN VSS
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT 0.6 0 0.68 0.54 ;
    END
  END VSS
  OBS
    LAYER M6 ;
      RECT 0 0 1.024 0.54 ;
    LAYER M7 ;
      RECT 0 0 1.024 0.54 ;
      RECT 0.256 0 0.416 0.54 ;
  END
END l1_bad
END LIBRARY
