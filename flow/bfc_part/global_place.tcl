# ================================================================
# global_place.tcl - tile ring cells held ahead of global placement
# ================================================================

source $::env(BFC_ROOT)/flow/common/legalize.tcl

set ::bfc_held_cells {}
bfc_lift_ring_cells 1
