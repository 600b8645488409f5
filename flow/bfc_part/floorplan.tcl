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

# Every macro has its pins on its west edge (M4), so each stands in R0 with
# a channel on its west side for the logic that drives and reads it. A row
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

# South row: line buffers, then the tile ring. Each tile buffer's channel
# carries its 128 write and 128 read bits up to the middle band, since
# nothing crosses the row on M2 to M4. At 9.6 um the channels overflowed in
# global routing, so the row spans 86% of the core for about 15 um.
set south [concat $line_buffers $tile_buffers]
set channel [row_channel $south 0.06 0.92]
bfc_place_row $south [expr {$core_left + 0.06 * $core_width + $channel}] $core_bottom $channel R0

# North row: histograms, then codebooks, in lane order. The row hangs one
# cell row below the core's top, since place_macro moves a macro up onto
# the M4 tracks.
set north [concat $histograms $codebooks]
set channel [row_channel $north 0.14 0.97]
bfc_place_row $north [expr {$core_left + 0.14 * $core_width + $channel}] [expr {$core_top - 0.27}] $channel R0 1
