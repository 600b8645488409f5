# ================================================================
# bfc_part.lef - partition outline for the bad top
# ================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO bfc_part
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 241.488 BY 162 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 120.708 0 120.780 0.144 ;
    END
  END clk
END bfc_part

END LIBRARY
