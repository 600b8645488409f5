# ================================================================
# clock.tcl - clock tree of the lane partition
# ================================================================

# One tree on clk from the south edge. Sourced before and after
# clock_tree_synthesis.
source $::env(BFC_ROOT)/flow/common/clock.tcl
