# ================================================================
# floorplan.tcl - macro placement of the lane partition
# ================================================================

source $::env(BFC_ROOT)/flow/common/macros.tcl

# Data flows west to east. The quantizers and the predictor fill the west
# part, the line buffers and the tile ring stand along the south edge, the
# lane histograms and codebooks along the north edge, and the encoder and
# the output registers use the free east end. The middle band between the
# rows carries the symbols from the predictor to the encoder.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]
set core_width  [expr {[$core dx] / double($dbu)}]

# Macros by role
set line_buffers [bfc_macros fakeregfile_64x64]
set tile_buffers [bfc_macros fakeram_256x128]
set histograms   [bfc_macros fakeregfile_128x64 *hist*]
set codebooks    [bfc_macros fakeregfile_128x64 *codebook*]
puts "Macros: [llength $line_buffers] line, [llength $tile_buffers] tile,\
  [llength $histograms] histogram, [llength $codebooks] codebook"
if {[llength $line_buffers] != 2 || [llength $tile_buffers] != 5 ||
    [llength $histograms] != 6 || [llength $codebooks] != 6} {
  error "the partition must hold 2 line buffers, 5 tile buffers, 6 histograms and 6 codebooks"
}

# Every macro has its pins on its west edge (M4). The line buffers, the
# histograms and the codebooks stand in R0 with a channel on that side for
# the logic that drives and reads them. A row
# spans a fixed share of the core width, and its channels share what the
# macros leave.
proc row_channel {insts from to} {
  global core_width dbu
  set used 0.0
  foreach inst $insts {
    set used [expr {$used + [[$inst getMaster] getWidth] / double($dbu)}]
  }
  return [expr {(($to - $from) * $core_width - $used) / [llength $insts]}]
}

# Line buffers along the south edge, beside the predictor
set channel [row_channel $line_buffers 0.10 0.28]
bfc_place_row $line_buffers [expr {$core_left + 0.10 * $core_width + $channel}] $core_bottom $channel R0

# Tile buffers: a column of five, turned (R90) so that their pins face
# south into a channel of their own. Each read and write bit then lies at
# the same x in all five, so its nets run north-south on M5 over the
# column, and the channels carry the west-to-east traffic. Side by side in
# a row, the shared bits had to cross the macros on M2 to M4 and global
# routing overflowed.
set tile_master [[lindex $tile_buffers 0] getMaster]
set tile_width  [expr {[$tile_master getHeight] / double($dbu)}]
set tile_height [expr {[$tile_master getWidth] / double($dbu)}]
set column_top  [expr {$core_top - 33.6 - 2 * 2.0 - 0.27}]
set gap [expr {($column_top - $core_bottom - 5 * $tile_height) / 5}]
set column_x [expr {$core_left + 0.55 * $core_width}]
set y [expr {$core_bottom + $gap}]
foreach inst $tile_buffers {
  # place_macro checks a turned macro against its unturned size
  $inst setOrient R90
  # On the site and row grid, which the legalizer expects of a block
  set grid_x [expr {$core_left + round(($column_x - $core_left) / 0.054) * 0.054}]
  set grid_y [expr {$core_bottom + round(($y - $core_bottom) / 0.27) * 0.27}]
  $inst setLocation [expr {round($grid_x * $dbu)}] [expr {round($grid_y * $dbu)}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[$box yMax] > [$core yMax] || [$box xMax] > [$core xMax]} {
    error "tile buffer [$inst getName] lies outside the core"
  }
  set y [expr {$y + $tile_height + $gap}]
}
puts "Floorplan: tile column at x = [format %.2f $column_x] um, channels of [format %.2f $gap] um"

# North row: histograms, then codebooks, in lane order. The row hangs one
# cell row below the core's top, since place_macro moves a macro up onto
# the M4 tracks.
set north [concat $histograms $codebooks]
set channel [row_channel $north 0.14 0.97]
bfc_place_row $north [expr {$core_left + 0.14 * $core_width + $channel}] [expr {$core_top - 0.27}] $channel R0 1
