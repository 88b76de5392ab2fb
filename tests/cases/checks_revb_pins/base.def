VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN case_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 12000 ) ;
COMPONENTS 1 ;
    - u_bank0 case_bank + FIXED ( 1000 1000 ) N ;
END COMPONENTS
PINS 9 ;
    - w0 + NET w0 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 3000 ) N ;
    - w1 + NET w1 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 4000 ) N ;
    - s0 + NET s0 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 6000 35 ) N ;
    - s1 + NET s1 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 8000 35 ) N ;
    - n0 + NET n0 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -96 ) ( 16 96 )
        + FIXED ( 3000 11904 ) N ;
    - n1 + NET n1 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -96 ) ( 16 96 )
        + FIXED ( 5000 11904 ) N ;
    - n2 + NET n2 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -96 ) ( 16 96 )
        + FIXED ( 7000 11904 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -6000 ) ( 800 6000 )
        + FIXED ( 18000 6000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -800 -6000 ) ( 800 6000 )
        + FIXED ( 16000 6000 ) N ;
END PINS
NETS 0 ;
END NETS
END DESIGN
