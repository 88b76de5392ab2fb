VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO case_tile
  FOREIGN case_tile 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 12 ;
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
        RECT  0 3.988 0.084 4.012 ;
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
  PIN s1
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  7.984 0 8.016 0.07 ;
    END
  END s1
  PIN n0
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  2.984 11.808 3.016 12 ;
    END
  END n0
  PIN n1
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  4.984 11.808 5.016 12 ;
    END
  END n1
  PIN n2
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  6.984 11.808 7.016 12 ;
    END
  END n2
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  17.2 0 18.8 12 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  15.2 0 16.8 12 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 20 12 ;
  END
END case_tile

END LIBRARY
