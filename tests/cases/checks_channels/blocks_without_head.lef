VERSION 5.8 ;
MACRO channel_row
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20 BY 20 ;
END channel_row
END LIBRARY
