# ================================================================
# global_place.tcl - tile ring cells held ahead of global placement
# ================================================================

source $::env(BFC_ROOT)/flow/common/legalize.tcl

set ::bfc_held_cells {}
bfc_lift_ring_cells 1

# Target density of global placement
# At the configured 0.70 the grown lane histograms of 6b85c07 spread their
# logic into the band over tile buffer 2, where the ring's multiplexer
# already fills the rows, and global routing oscillated between 72 and 168
# units without reaching zero in 66 iterations. At 0.75 the cells stay
# nearer their nets (868 mm of wire for 910) and global routing ends
# without overflow after 29 iterations (runs/part-relayout.rst). The pass
# without the ports keeps 0.70.
set ::env(PLACE_DENSITY) 0.75

