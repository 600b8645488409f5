# ================================================================
# clock.tcl - clock tree of the lane partition
# ================================================================

# One tree on clk from the south edge. Sourced before and after
# clock_tree_synthesis.
source $::env(BFC_ROOT)/flow/common/legalize.tcl

# All flops are on clk, in twenty chains.
set ::bfc_chain_groups {{{} 0 20}}

source $::env(BFC_ROOT)/flow/common/clock.tcl
