# ================================================================
# legalize.tcl - legalization reach over the partitions
# ================================================================

# Repair buffers land on their nets' routes, some over a partition, and the
# legalizer's stock reach (27 um) ends inside it (DPL-0036). Where the stock
# call fails, a second one may move a cell half a partition, 130 um across
# and 90 um up or down, so that it reaches a row beside the block. The wide
# reach is slow on every cell, so it is not the first try.
if {[info commands bfc_stock_detailed_placement] eq ""} {
  rename detailed_placement bfc_stock_detailed_placement
  proc detailed_placement {args} {
    if {[catch {bfc_stock_detailed_placement {*}$args} message]} {
      puts "Legalize: stock reach failed ($message), retrying with 130 x 90 um"
      bfc_stock_detailed_placement -max_displacement {130 90} {*}$args
    }
  }
}
