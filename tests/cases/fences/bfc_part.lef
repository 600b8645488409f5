# ================================================================
# bfc_part.lef - partition outline for the small top
# ================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO bfc_part
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 247.914 BY 166.860 ;
END bfc_part

END LIBRARY
