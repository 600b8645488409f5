# ================================================================
# place.tcl - top level after global placement
# ================================================================

source $::env(BFC_ROOT)/flow/common/scan.tcl

source $::env(BFC_ROOT)/flow/common/fences.tcl
bfc_drop_fences

# Before the chains, whose stitching adds loads to the stages' outputs
source $::env(BFC_ROOT)/flow/bfc_top/repeaters.tcl

# The top's own chains, one clock domain each, stitched by location. The
# partitions' chains are wired to their ports in the RTL.
set core     [bfc_domain_flops clk]
set fabric   [bfc_domain_flops fab_clk]
set register [bfc_domain_flops reg_clk]
set stray [expr {[llength [bfc_scan_flops]] - [llength $core] - [llength $fabric] - [llength $register]}]
if {$stray} {
  error "$stray scan flops have no clock port behind them"
}
bfc_stitch_chains $core     0  44
bfc_stitch_chains $fabric   44 3
bfc_stitch_chains $register 47 1
