# ================================================================
# clock.tcl - clock trees of the top level
# ================================================================

# clk enters at the middle of the south edge. The tree builder clocks the
# top's own registers; the partitions get a trunk of their own, balanced
# against their insertion delay from the slow view (flow/bfc_top/trunk.tcl).
# fab_clk gets a tree of its own to the two pass-through stages, and
# reg_clk stays local to bfc_regs. Sourced before and after
# clock_tree_synthesis.
source $::env(BFC_ROOT)/flow/common/legalize.tcl
source $::env(BFC_ROOT)/flow/bfc_top/trunk.tcl
if {![info exists ::bfc_sram_clocks]} {
  bfc_hold_partition_clocks
} else {
  bfc_build_trunk
}
# Clock gates split to groups of at most 40 sinks
set ::bfc_gate_sinks 40

# Setup repair after the tree spent hours on clock-gate enables that miss
# by up to 1,090 ps through clock skew, which it cannot recover (900
# iterations with no gain, and neither -max_passes nor -max_iterations
# ended it). This pass repairs hold only, and the setup misses stand in
# signoff/pending.
set ::bfc_repair_args {-hold}

# Chains of the top's own flops, by clock
set ::bfc_chain_groups {{clk 0 44} {fab_clk 44 3} {reg_clk 47 1}}

source $::env(BFC_ROOT)/flow/common/clock.tcl
