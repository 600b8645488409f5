# ================================================================
# bfc_top.def - top with a wide channel and a full strip
# ================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bfc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 594378 371520 ) ;

ROW row_0 asap7sc7p5t 1080 165000 FS DO 100 BY 1 STEP 54 0 ;
ROW row_1 asap7sc7p5t 1080 360000 FS DO 100 BY 1 STEP 54 0 ;

COMPONENTS 8 ;
  - u_part0 bfc_part + FIXED ( 24432 175104 ) N ;
  - u_part1 bfc_part + FIXED ( 278920 175104 ) N ;
  - u_part2 bfc_part + FIXED ( 24432 1080 ) N ;
  - u_part3 bfc_part + FIXED ( 278920 1080 ) FS ;
  - channel_buffer BUFx2_ASAP7_75t_SL + PLACED ( 2000 165000 ) FS ;
  - channel_inverter INVx1_ASAP7_75t_SL + PLACED ( 3000 165000 ) FS ;
  - west_buffer BUFx2_ASAP7_75t_R + PLACED ( 4000 165000 ) FS ;
  - strip_buffer BUFx2_ASAP7_75t_SL + PLACED ( 2000 360000 ) FS ;
END COMPONENTS

PINS 2 ;
  - clk + NET clk + DIRECTION INPUT + USE CLOCK
    + LAYER M5 ( -36 0 ) ( 36 144 ) + PLACED ( 297189 0 ) N ;
  - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
    + LAYER M5 ( -36 0 ) ( 36 144 ) + PLACED ( 300000 371520 ) S ;
END PINS

NETS 2 ;
  - clk ( PIN clk ) ( u_part0 clk ) ( u_part1 clk ) ( u_part2 clk ) ( u_part3 clk ) ;
  - in_valid ( PIN in_valid ) ( channel_buffer A ) ;
END NETS

END DESIGN
