# ================================================================
# legalize.tcl - legalization reach over keep-out areas
# ================================================================

# Repair buffers land on their nets' routes, some over a partition or an
# SRAM or in a blocked macro channel, and the legalizer's stock reach
# (27 um) ends inside such an area (DPL-0036). Ahead of every detailed_placement,
# each movable cell in such an area is put just beyond its nearest edge
# that is free. The legalizer's wide reach (130 x 90 um) is slow on every
# cell, so it is only the fallback.
if {[info commands bfc_stock_detailed_placement] eq ""} {
  rename detailed_placement bfc_stock_detailed_placement

  proc bfc_box_hit {boxes x0 y0 x1 y1} {
    foreach box $boxes {
      lassign $box a0 b0 a1 b1
      if {$x0 < $a1 && $x1 > $a0 && $y0 < $b1 && $y1 > $b0} {
        return 1
      }
    }
    return 0
  }

  proc bfc_move_off_keepouts {} {
    set block [ord::get_db_block]

    # Macros and hard blockages
    set keepouts {}
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach blockage [$block getBlockages] {
      if {[$blockage isSoft]} continue
      set box [$blockage getBBox]
      lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    set core [$block getCoreArea]
    set rows_top 0
    foreach row [$block getRows] {
      set rows_top [expr {max($rows_top, [[$row getBBox] yMax])}]
    }
    set margin [expr {2 * [$block getDbUnitsPerMicron]}]
    set moved 0
    set stuck 0
    foreach inst [$block getInsts] {
      if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
      if {[$inst getPlacementStatus] eq "NONE"} continue
      lassign [$inst getLocation] x y
      set width  [[$inst getMaster] getWidth]
      set height [[$inst getMaster] getHeight]
      foreach box $keepouts {
        lassign $box x0 y0 x1 y1
        if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} continue
        set choices [lsort -integer -index 0 [list \
          [list [expr {$x - $x0}] [expr {$x0 - $width - $margin}] $y] \
          [list [expr {$x1 - $x}] [expr {$x1 + $margin}] $y] \
          [list [expr {$y - $y0}] $x [expr {$y0 - $height - $margin}]] \
          [list [expr {$y1 - $y}] $x [expr {$y1 + $margin}]]]]
        set placed 0
        foreach choice $choices {
          lassign $choice - nx ny
          if {$nx < [$core xMin] || $nx + $width > [$core xMax]} continue
          if {$ny < [$core yMin] || $ny + $height > $rows_top} continue
          if {[bfc_box_hit $keepouts $nx $ny [expr {$nx + $width}] [expr {$ny + $height}]]} continue
          $inst setLocation $nx $ny
          set placed 1
          break
        }
        incr moved $placed
        incr stuck [expr {!$placed}]
        break
      }
    }
    puts "Legalize: $moved cells moved out of keep-out areas, $stuck left to the legalizer"
  }

  proc detailed_placement {args} {
    if {[info commands bfc_level_legalize] ne ""} {
      bfc_level_legalize
    }
    bfc_move_off_keepouts
    if {[catch {bfc_stock_detailed_placement {*}$args} message]} {
      puts "Legalize: stock reach failed ($message), retrying with 130 x 90 um"
      bfc_stock_detailed_placement -max_displacement {130 90} {*}$args
    }
  }

  # A level's own moves ahead of the stock ones
  set level_file $::env(BFC_ROOT)/flow/$::env(DESIGN_NAME)/legalize.tcl
  if {[file exists $level_file]} {
    source $level_file
  }
}
