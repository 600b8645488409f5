# ================================================================
# rows.tcl - partition rows and columns of the top level
# ================================================================

# Lower-left corners of the partitions (um) in the die as
# {west_x east_x south_y north_y}, from the die, the core and the
# partition's size. The floorplan places them there, and the pin
# placement, which runs before it, aligns the input pins with them.
proc bfc_partition_grid {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set core  [$block getCoreArea]
  set core_left   [expr {[$core xMin] / double($dbu)}]
  set core_right  [expr {[$core xMax] / double($dbu)}]
  set core_bottom [expr {[$core yMin] / double($dbu)}]
  set strip       [expr {0.94 * [$die yMax] / double($dbu)}]
  set channel     12.0

  set master [[ord::get_db] findMaster bfc_part]
  set part_width  [expr {[$master getWidth] / double($dbu)}]
  set part_height [expr {[$master getHeight] / double($dbu)}]
  if {$core_bottom + 2 * $part_height + $channel > $strip} {
    error "two partition rows and the channel reach into the north strip"
  }

  # The columns share what the partitions leave, 14% of it west
  # (floorplan.tcl gives the reasons).
  set columns [expr {$core_right - $core_left - 2 * $part_width - $channel}]
  set west_column [expr {round(0.14 * $columns / 0.054) * 0.054}]
  set west_x [expr {$core_left + $west_column}]
  set east_x [expr {$west_x + $part_width + $channel}]

  # The room left below the strip becomes a band of rows under the south
  # partitions.
  set band [expr {floor(($strip - $core_bottom - 2 * $part_height - $channel) / 0.27) * 0.27}]
  if {$band < 5.4} {
    error "less than 5.4 um of rows below the south partitions"
  }
  set south_y [expr {$core_bottom + $band}]
  set north_y [expr {$south_y + $part_height + $channel}]
  return [list $west_x $east_x $south_y $north_y]
}
