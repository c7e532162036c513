VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO dwt
  FOREIGN dwt 0 0 ;
  CLASS BLOCK ;
  SIZE 100 BY 80 ;
  PIN s_axis_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.000 79.916 40.024 80.000 ;
    END
  END s_axis_tvalid
  PIN l1_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  99.916 49.988 100.000 50.012 ;
    END
  END l1_valid
  PIN apb_psel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.988 79.916 20.012 80.000 ;
    END
  END apb_psel
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.988 0.000 20.012 0.084 ;
    END
  END scan_in[0]
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  10.000 1.000 11.600 79.000 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT  1.000 10.000 99.000 11.600 ;
      LAYER M9 ;
        RECT  20.000 1.000 21.600 79.000 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT  0 0 70.000 80.000 ;
     RECT  70.000 30.000 100.000 80.000 ;
    LAYER M2 ;
     RECT  0 0 100.000 80.000 ;
    LAYER M3 ;
     RECT  0 0 70.000 80.000 ;
     RECT  70.000 30.000 100.000 80.000 ;
    LAYER M4 ;
     RECT  0 0 70.000 80.000 ;
     RECT  70.000 30.000 100.000 80.000 ;
    LAYER M5 ;
     RECT  0 0 100.000 80.000 ;
    LAYER M6 ;
     RECT  0 0 100.000 80.000 ;
    LAYER M7 ;
     RECT  0 0 100.000 80.000 ;
    LAYER M8 ;
     RECT  0 0 100.000 80.000 ;
    LAYER M9 ;
     RECT  0 0 100.000 80.000 ;
  END
END dwt

END LIBRARY
