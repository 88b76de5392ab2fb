VERSION 5.8 ;
DESIGN gunwale_nmt ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 324000 203580 ) ;
END DESIGN
