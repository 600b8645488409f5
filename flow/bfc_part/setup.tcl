# ================================================================
# setup.tcl - lane partition set-up ahead of the floorplan
# ================================================================

source $::env(BFC_ROOT)/flow/common/scan.tcl

# Every flop becomes a scan flop before the outline is filled.
bfc_swap_scan_flops scan_en
