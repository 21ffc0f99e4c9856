VERSION 5.7 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO case_macro
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20 BY 20 ;
  PIN A
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.06 ;
    PORT
      LAYER met4 ;
        RECT 0 0 0.4 1 ;
    END
  END A
END case_macro

END LIBRARY
