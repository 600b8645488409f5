# ================================================================
# config.mk - flow settings of the narrower revision
# ================================================================

# The narrower revision places, clocks and routes the base top's frozen
# netlist in the outline without the north strip. Its floorplan comes
# from the base's final database (flow/bfc_top_narrow/floorplan.tcl), so
# the flow starts at placement, and every setting not named below is the
# base's.

include $(BFC_ROOT)/flow/bfc_top/config.mk

# ----------------------------------------------------------------
# Placement
# ----------------------------------------------------------------

# Scan chains are stitched in the frozen netlist already.
export POST_GLOBAL_PLACE_TCL = $(BFC_ROOT)/flow/bfc_top_narrow/place.tcl

# ----------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------

# The base's clock script, patched so that the chains are not cut again
# after the tree (eco/bfc_top_narrow.clock.patch)
export PRE_CTS_TCL           = $(BFC_BUILD)/bfc_top_narrow/flow/clock.tcl
export POST_CTS_TCL          = $(BFC_BUILD)/bfc_top_narrow/flow/clock.tcl
