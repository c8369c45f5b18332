VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO mcrs_top
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 801.36 BY 189 ;
  SYMMETRY X Y ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 94.5 0.384 94.548 ;
    END
  END clk
  OBS
    LAYER M1 ;
     RECT  0 0 801.36 189 ;
    LAYER M2 ;
     RECT  0 0 801.36 189 ;
    LAYER M3 ;
     RECT  0 0 801.36 189 ;
    LAYER M4 ;
     RECT  0 0 801.36 189 ;
    LAYER M5 ;
     RECT  0 0 801.36 189 ;
    LAYER M6 ;
     RECT  0 0 801.36 189 ;
    LAYER M7 ;
     RECT  0 0 801.36 189 ;
  END
END mcrs_top

END LIBRARY
