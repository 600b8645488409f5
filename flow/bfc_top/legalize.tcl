# ================================================================
# legalize.tcl - legalization reach over the partitions
# ================================================================

# Repair buffers land on their nets' routes, some over a partition, and the
# legalizer's stock reach (27 um) ends inside it (DPL-0036). Every
# detailed_placement of the top may move a cell half a partition, 130 um
# across and 90 um up or down, so that it reaches a row beside the block.
if {[info commands bfc_stock_detailed_placement] eq ""} {
  rename detailed_placement bfc_stock_detailed_placement
  proc detailed_placement {args} {
    bfc_stock_detailed_placement -max_displacement {130 90} {*}$args
  }
}
