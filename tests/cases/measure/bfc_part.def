# ================================================================
# bfc_part.def - nearly empty partition of SLVT cells
# ================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bfc_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 241488 162000 ) ;

ROW row_0 asap7sc7p5t 1080 1080 FS DO 4430 BY 1 STEP 54 0 ;
ROW row_1 asap7sc7p5t 1080 160650 N DO 4430 BY 1 STEP 54 0 ;

COMPONENTS 4 ;
  - buffer_0 BUFx2_ASAP7_75t_SL + PLACED ( 2000 1080 ) FS ;
  - buffer_1 BUFx2_ASAP7_75t_SL + PLACED ( 3000 1080 ) FS ;
  - inverter_0 INVx1_ASAP7_75t_SL + PLACED ( 4000 1080 ) FS ;
  - inverter_1 INVx1_ASAP7_75t_L + PLACED ( 5000 1080 ) FS ;
END COMPONENTS

END DESIGN
