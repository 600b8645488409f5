# ================================================================
# global_place.tcl - tile ring cells held ahead of global placement
# ================================================================

source $::env(BFC_ROOT)/flow/common/legalize.tcl

# Split buffers ahead of placement
# The timing-driven placer buffers a net along its pins. Without the split
# buffers it buffered the tile ring's write data at the macro pins' height,
# through the ring, and legalization then strung one bit's buffers out from
# x 20 to x 206 um (-322 ps at global route). With the split buffers in
# place, each such net ends at the channel mouths. They are held, and their
# output nets kept from buffer removal, until place.tcl frees them.
set ::bfc_held_cells {}
bfc_split_macro_nets
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match split_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    [[$inst findITerm Y] getNet] setDoNotTouch 1
    lappend ::bfc_held_cells [$inst getName]
  }
}
bfc_lift_ring_cells 1

# Target density of global placement
# At the configured 0.70 the grown lane histograms of 6b85c07 spread their
# logic into the band over tile buffer 2, where the ring's multiplexer
# already fills the rows, and global routing stopped at 168 units after 66
# iterations. At 0.75 the cells stay nearer their nets. The pass without
# the ports keeps 0.70.
set ::env(PLACE_DENSITY) 0.75

# Density screen over tile buffer 2
# The ring's read multiplexer gathers the five buffers' words in the band
# over tile buffer 2, and the global router's overflow stays there. During
# global placement the band from tile buffer 1 to tile buffer 3, up into
# codebook 0's mouth, takes cells to 40% of its area only (a partial
# blockage); place.tcl removes it before legalization. With both, global
# routing ends without overflow after 14 iterations, where 0.75 alone
# left 155 units after 30 (runs/part-relayout.rst).
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set screen [odb::dbBlockage_create $block [expr {130 * $dbu}] [expr {84 * $dbu}] \
  [expr {180 * $dbu}] [expr {145 * $dbu}]]
$screen setMaxDensity 40
