# ================================================================
# bfc_top_narrow.def - small top in the narrower outline
# ================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bfc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 599616 352274 ) ;

ROW row_0 asap7sc7p5t 1080 1080 N DO 11064 BY 1 STEP 54 0 ;
ROW row_1299 asap7sc7p5t 1080 351810 FS DO 11064 BY 1 STEP 54 0 ;

COMPONENTS 16 ;
  - u_part0 bfc_part + FIXED ( 13632 185328 ) N ;
  - u_part1 bfc_part + FIXED ( 273504 185328 ) N ;
  - u_part2 bfc_part + FIXED ( 13632 6492 ) FS ;
  - u_part3 bfc_part + FIXED ( 273504 6492 ) FS ;
  - u_egress/u_stage0 fakeram7_256x256 + FIXED ( 565286 268224 ) N ;
  - u_egress/u_stage1 fakeram7_256x256 + FIXED ( 565286 182208 ) N ;
  - u_pass_west/u_stage BUFx2_ASAP7_75t_R ;
  - u_ingress/u_slot BUFx2_ASAP7_75t_R ;
  - u_pass_east/u_stage BUFx2_ASAP7_75t_R ;
  - u_egress/u_queue BUFx2_ASAP7_75t_R ;
  - u_huff/u_count BUFx2_ASAP7_75t_R ;
  - u_merge/u_pack BUFx2_ASAP7_75t_R ;
  - u_outlier/u_store BUFx2_ASAP7_75t_R ;
  - u_regs/u_field BUFx2_ASAP7_75t_R ;
  - east_glue INVx1_ASAP7_75t_R ;
  - west_glue INVx1_ASAP7_75t_R ;
END COMPONENTS

NETS 4 ;
  - field ( u_regs/u_field Y ) ( east_glue A ) ;
  - field_n ( east_glue Y ) ( u_egress/u_queue A ) ;
  - slot ( u_ingress/u_slot Y ) ( west_glue A ) ;
  - slot_n ( west_glue Y ) ( u_huff/u_count A ) ;
END NETS

END DESIGN
