VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO mcrs_port
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 181.44 BY 86.4 ;
  SYMMETRY X Y ;
END mcrs_port

END LIBRARY
