VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO fhr_lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 107.352 BY 82.35 ;
END fhr_lane

END LIBRARY
