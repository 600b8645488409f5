# ================================================================
# floorplan.tcl - macro placement of the lane partition
# ================================================================

source $::env(BFC_ROOT)/flow/common/macros.tcl

# Data flows west to east. The quantizers and the predictor fill the west
# part, two histograms, the line buffers and the tile ring stand along the
# south edge, the other four histograms and the codebooks along the north
# edge, and the encoder and the output registers use the free east end.
# The band between the rows carries the symbols from the predictor to the
# encoder.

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
# a channel on its west side that carries its pins up to the logic.
set dbu_block [$block getDbUnitsPerMicron]

# Cells placed in a channel between macros have nets that can only run
# east-west across the macros, where M2 to M4 are blocked and M5 is
# vertical, so global routing overflowed there in every earlier floorplan.
# A hard blockage over each channel keeps cells out, and the channel is
# left to routing alone. It leaves the macro itself out, since the macro
# placer that runs after this script counts such an overlap twice and
# finds no room for the cells (MPL-0065).
proc block_row {insts channel} {
  global dbu_block
  set block [ord::get_db_block]
  foreach inst $insts {
    set box [$inst getBBox]
    set left   [expr {[$box xMin] - round($channel * $dbu_block)}]
    set bottom [expr {[$box yMin] - $dbu_block}]
    set top    [expr {[$box yMax] + $dbu_block}]
    odb::dbBlockage_create $block $left $bottom [$box xMin] $top
  }
}

# South row: histograms 0 and 1, the line buffers, then the tile ring. A
# tile buffer's channel carries its used pins north on M3 and M5, 266
# since the outlier records fill the words' last 32 bits. The channel is
# 16 um, from 12.5, for the added pins. With two histograms here the ring
# ends 17.7 um from the core's east edge, in the strip that is blocked
# anyway (runs/part-north-row.rst).
set line_channel  9.0
set tile_channel  16.0
set north_channel 6.5
set south_histograms [lrange $histograms 0 1]
set x [bfc_place_row $south_histograms [expr {$core_left + $north_channel}] $core_bottom $north_channel R0]
set x [expr {$x - $north_channel + $line_channel}]
set x [bfc_place_row $line_buffers $x $core_bottom $line_channel R0]
set x [expr {$x - $line_channel + $tile_channel}]
bfc_place_row $tile_buffers $x $core_bottom $tile_channel R0
block_row $line_buffers $line_channel
block_row $south_histograms $north_channel
block_row $tile_buffers $tile_channel

# The read multiplexer and the encoder's first registers were placed east
# of the ring at the height of the tile buffers' pins, so each read bit ran
# straight through the macros (15,533 of 20,983 overflow units on ram_data
# in the next global route). The strip east of the ring is blocked as well,
# and the ring's cells are held north of the ring during global placement.
set ring_box [[lindex $tile_buffers end] getBBox]
odb::dbBlockage_create $block [$ring_box xMax] [expr {[$ring_box yMin] - $dbu}] \
  [$core xMax] [expr {[$ring_box yMax] + $dbu}]

# North row
# Over a macro only M5 is free, and it runs north-south, so every east-west
# wire crosses the ring in the band between the rows, 47 um high where a
# regfile stands over a tile buffer. Histograms 2 to 5 stand at the west
# end beside the predictor and the codebooks at the east end beside the
# encoder, so that the middle of the ring has the full height above it for
# the ring's multiplexers and write queue and for the wires that cross
# them. The lanes' own logic then finds rows beside its histograms, at
# both ends of the west part (runs/part-north-row.rst). The row hangs one
# cell row below the core's top, since place_macro moves a macro up onto
# the M4 tracks.
set north_top     [expr {$core_top - 0.27}]
set core_right    [expr {[$core xMax] / double($dbu)}]
set regfile_width [expr {[[[lindex $codebooks 0] getMaster] getWidth] / double($dbu)}]
set count         [llength $codebooks]
set north_histograms [lrange $histograms 2 end]
bfc_place_row $north_histograms [expr {$core_left + $north_channel}] $north_top $north_channel R0 1
bfc_place_row $codebooks [expr {$core_right - $count * $regfile_width - ($count - 1) * $north_channel}] \
  $north_top $north_channel R0 1
set north [concat $north_histograms $codebooks]
block_row $north $north_channel

# Channel mouths
# The channels' nets fan out to the rows at each mouth, and at tile buffer
# 2 and codebook 0 the router left shorts and end-of-line markers on M2 to
# M4 where they met the pins of the first rows' cells. Each mouth keeps its
# first rows free of cells, from the channel's outer edge to 10 um past the
# macro's corner. Global routing left 239 units at those two mouths with
# 2.7 um of rows kept free to 2.5 um past the corner, 115 with 5.4 um to
# 5 um past it, 174 with 8.1 um to 5 um, and 43 with 5.4 um to 10 um
# (runs/part-relayout.rst).
proc block_mouth {insts channel depth reach side} {
  global dbu_block
  set block [ord::get_db_block]
  foreach inst $insts {
    set box   [$inst getBBox]
    set left  [expr {[$box xMin] - round($channel * $dbu_block)}]
    set right [expr {[$box xMin] + round($reach * $dbu_block)}]
    if {$side eq "north"} {
      set bottom [expr {[$box yMax] + $dbu_block}]
      set top    [expr {$bottom + round($depth * $dbu_block)}]
    } else {
      set top    [expr {[$box yMin] - $dbu_block}]
      set bottom [expr {$top - round($depth * $dbu_block)}]
    }
    odb::dbBlockage_create $block $left $bottom $right $top
  }
}

set mouth_depth 5.4
set mouth_reach 10.0
block_mouth $tile_buffers $tile_channel $mouth_depth $mouth_reach north
block_mouth $south_histograms $north_channel $mouth_depth $mouth_reach north
block_mouth $north $north_channel $mouth_depth $mouth_reach south

# Rows under hard blockages
# The rows under a blocked channel would get taps and end caps that serve
# no cell, and rows without them fail the tap check, so every row is cut
# where it crosses a hard blockage before the taps go in.
set cut 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set area [$blockage getBBox]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [$area yMin] || [$box yMin] >= [$area yMax]} continue
    if {[$box xMax] <= [$area xMin] || [$box xMin] >= [$area xMax]} continue
    set site  [$row getSite]
    set pitch [$row getSpacing]
    set name  [$row getName]
    set left_sites  [expr {([$area xMin] - [$box xMin]) / $pitch}]
    set right_start [expr {[$box xMin] + (([$area xMax] - [$box xMin] + $pitch - 1) / $pitch) * $pitch}]
    set right_sites [expr {([$box xMax] - $right_start) / $pitch}]
    set orient [$row getOrient]
    set y [$box yMin]
    odb::dbRow_destroy $row
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_w $site [$box xMin] $y $orient HORIZONTAL $left_sites $pitch
    }
    if {$right_sites > 0} {
      odb::dbRow_create $block ${name}_e $site $right_start $y $orient HORIZONTAL $right_sites $pitch
    }
    incr cut
  }
}
puts "Floorplan: $cut row segments cut at hard blockages"
