# ================================================================
# clock.tcl - clock trees of the top level
# ================================================================

# clk enters at the middle of the south edge and is balanced against the
# partitions' insertion delay from their views. fab_clk gets a tree of its
# own to the two pass-through stages, and reg_clk stays local to bfc_regs.
# Sourced before and after clock_tree_synthesis.
source $::env(BFC_ROOT)/flow/bfc_top/legalize.tcl
source $::env(BFC_ROOT)/flow/common/clock.tcl
