VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN channels_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 62000 ) ;
COMPONENTS 5 ;
    - u_row0 channel_row + FIXED ( 0 0 ) N ;
    - u_row1 channel_row + FIXED ( 24320 0 ) N ;
    - u_row2 channel_row + FIXED ( 57280 0 ) FS ;
    - u_head channel_head + FIXED ( 0 50000 ) N ;
    - u_buffer BUFx2_ASAP7_75t_L + PLACED ( 46000 30000 ) N ;
END COMPONENTS
END DESIGN
