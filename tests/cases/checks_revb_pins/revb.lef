VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO case_tile
  FOREIGN case_tile 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 11 ;
  PIN w0
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.988 0.084 3.012 ;
    END
  END w0
  PIN w1
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.188 0.084 4.212 ;
    END
  END w1
  PIN s0
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  5.984 0 6.016 0.07 ;
    END
  END s0
  PIN n0
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  2.984 10.808 3.016 11 ;
    END
  END n0
  PIN n1
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  6.984 10.808 7.016 11 ;
    END
  END n1
  PIN n2
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  4.984 10.808 5.016 11 ;
    END
  END n2
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  17.2 0 18.8 11 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  15.2 0 16.8 11 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 20 11 ;
  END
END case_tile

END LIBRARY
