# ================================================================
# detail_place.tcl - top level after detailed placement
# ================================================================

# The flow's detailed placement step reads the platform's wire estimate
# again, ahead of this hook.
source $::env(LAYER_PARASITICS_FILE)
source $::env(BFC_ROOT)/flow/common/place_repair.tcl
