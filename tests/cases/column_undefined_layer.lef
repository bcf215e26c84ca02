VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO cgra_column
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 720 BY 1580 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal9 ;
        RECT 300.0 0.0 300.2 0.8 ;
    END
  END core_clk
END cgra_column

END LIBRARY
