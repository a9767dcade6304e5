VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO efex_demo
  FOREIGN efex_demo 0 0 ;
  CLASS BLOCK ;
  SIZE 10 BY 10 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 1 0 1.024 0.084 ;
    END
  END a
  OBS
    LAYER M1 ;
      RECT 0 0 10 10 ;
  END
END efex_demo

END LIBRARY
