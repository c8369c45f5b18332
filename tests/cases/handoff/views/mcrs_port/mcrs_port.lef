VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO mcrs_port
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 178.416 BY 86.4 ;
  SYMMETRY X Y ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 89.184 0 89.232 0.384 ;
    END
  END clk
  OBS
    LAYER LVTN ;
     RECT  0 0 178.416 86.4 ;
    LAYER M1 ;
     RECT  0 0 178.416 86.4 ;
    LAYER M2 ;
     RECT  0 0 178.416 86.4 ;
    LAYER M3 ;
     RECT  0 0 178.416 86.4 ;
    LAYER M4 ;
     RECT  0 0 178.416 86.4 ;
    LAYER M5 ;
     RECT  0 0 178.416 86.4 ;
  END
END mcrs_port

END LIBRARY
