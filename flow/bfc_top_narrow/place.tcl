# ================================================================
# place.tcl - narrower revision after global placement
# ================================================================

source $::env(BFC_ROOT)/flow/common/fences.tcl
bfc_drop_fences
