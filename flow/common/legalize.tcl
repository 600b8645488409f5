# ================================================================
# legalize.tcl - legalization reach over the partitions
# ================================================================

# Repair buffers land on their nets' routes, some over a partition, and the
# legalizer's stock reach (27 um) ends inside it (DPL-0036). Ahead of every
# detailed_placement of the top, each movable cell over a partition is put
# just beyond the partition's nearest edge. The legalizer's wide reach
# (130 x 90 um) is slow on every cell, so it is only the fallback.
if {[info commands bfc_stock_detailed_placement] eq ""} {
  rename detailed_placement bfc_stock_detailed_placement

  proc bfc_move_off_partitions {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "bfc_part"} {
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set rows_top 0
    foreach row [$block getRows] {
      set rows_top [expr {max($rows_top, [[$row getBBox] yMax])}]
    }
    set margin [expr {2 * [$block getDbUnitsPerMicron]}]
    set moved 0
    foreach inst [$block getInsts] {
      if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
      if {[$inst getPlacementStatus] eq "NONE"} continue
      lassign [$inst getLocation] x y
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} continue
        set width [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        set choices [list \
          [list [expr {$x - $x0}] [expr {$x0 - $width - $margin}] $y] \
          [list [expr {$x1 - $x}] [expr {$x1 + $margin}] $y] \
          [list [expr {$y - $y0}] $x [expr {$y0 - $height - $margin}]] \
          [list [expr {$y1 + $margin + $height > $rows_top ? 1 << 40 : $y1 - $y}] $x [expr {$y1 + $margin}]]]
        lassign [lindex [lsort -integer -index 0 $choices] 0] - nx ny
        $inst setLocation $nx $ny
        incr moved
        break
      }
    }
    puts "Legalize: $moved cells moved off the partitions"
  }

  proc detailed_placement {args} {
    bfc_move_off_partitions
    if {[catch {bfc_stock_detailed_placement {*}$args} message]} {
      puts "Legalize: stock reach failed ($message), retrying with 130 x 90 um"
      bfc_stock_detailed_placement -max_displacement {130 90} {*}$args
    }
  }
}
