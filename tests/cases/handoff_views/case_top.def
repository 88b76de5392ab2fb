VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN case_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 8000 ) ;
COMPONENTS 3 ;
    - u_part case_part + FIXED ( 2000 2000 ) N ;
    - u_in INVx1_ASAP7_75t_L + PLACED ( 6048 1080 ) N ;
    - u_out INVx1_ASAP7_75t_L + PLACED ( 7020 1080 ) N ;
END COMPONENTS
PINS 6 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 4000 ) N ;
    - b + NET b + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 5000 ) N ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 3000 7958 ) N ;
    - z + NET z + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 5000 7958 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -500 -4000 ) ( 500 4000 )
        + FIXED ( 9000 4000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -500 -4000 ) ( 500 4000 )
        + FIXED ( 8000 4000 ) N ;
END PINS
NETS 5 ;
    - a ( PIN a ) ( u_in A ) + USE SIGNAL
      + ROUTED M4 ( 42 4000 ) ( 6120 * ) ;
    - n1 ( u_in Y ) ( u_part in ) + USE SIGNAL
      + ROUTED M3 ( 6120 1200 ) ( * 3000 ) ;
    - y ( u_part out ) ( PIN y ) + USE SIGNAL
      + ROUTED M5 ( 3000 5000 ) ( * 7958 ) ;
    - b ( PIN b ) ( u_out A ) + USE SIGNAL
      + ROUTED M4 ( 42 5000 ) ( 7100 * ) ;
    - z ( u_out Y ) ( PIN z ) + USE SIGNAL
      + ROUTED M5 ( 5000 1200 ) ( * 7958 ) ;
END NETS
END DESIGN
