# ================================================================
# place.tcl - lane partition after global placement
# ================================================================

source $::env(BFC_ROOT)/flow/common/scan.tcl

# Twenty chains on clk, stitched by location
bfc_stitch_chains [bfc_scan_flops] 0 20
