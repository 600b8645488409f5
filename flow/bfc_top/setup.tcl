# ================================================================
# setup.tcl - top level set-up ahead of the floorplan
# ================================================================

source $::env(BFC_ROOT)/flow/common/scan.tcl

# Every flop but the reset synchronizers becomes a scan flop.
bfc_swap_scan_flops scan_en
