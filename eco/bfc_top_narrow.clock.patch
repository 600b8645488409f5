# ================================================================
# bfc_top_narrow.clock.patch - scan chains kept as frozen, for the narrower revision
# ================================================================

--- a/flow/bfc_top/clock.tcl
+++ b/flow/bfc_top/clock.tcl
@@ -25,8 +25,9 @@
 # -12.6 ps, where it had spent hours on enables that missed by 1,090 ps.
 set ::bfc_repair_args {}
 
-# Chains of the top's own flops, by clock
-set ::bfc_chain_groups {{clk 0 44} {fab_clk 44 3} {reg_clk 47 1}}
+# Chains stay as in the frozen netlist, so that the base's test patterns
+# serve both revisions.
+set ::bfc_chain_groups {}
 
 source $::env(BFC_ROOT)/flow/common/clock.tcl
 
