# ================================================================
# floorplan.tcl - partitions and macros of the top level
# ================================================================

source $::env(BFC_ROOT)/flow/common/macros.tcl
source $::env(BFC_ROOT)/flow/bfc_top/rows.tcl

# Data crosses the block west to east. The four partitions form a 2 x 2
# grid with 12 um channels, their south edges on the horizontal channel, so
# the south pair is flipped (FS). A thin west column holds the ingress and
# the first pass-through stage, the east column the output stages, the
# outlier and build stores and the units that use them, with the register
# port at its south end. Nothing enters the north strip.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set strip       [expr {0.94 * [$die yMax] / double($dbu)}]

# Partitions in name order: 0 north-west, 1 north-east, 2 south-west, 3 south-east
set partitions [bfc_macros bfc_part]
if {[llength $partitions] != 4} {
  error "the top must hold four partitions"
}
set master [[lindex $partitions 0] getMaster]
set part_height [expr {[$master getHeight] / double($dbu)}]

# The columns share what the partitions leave, 14% of it west. With a
# quarter west (20.9 um), the third pass's west column held 1,391 um2 of
# cells in 7,000 um2 of rows, while the east units overflowed their column
# and filled the channels with 3,684 um2 of cells (runs/top-trunk.rst).
# With a tenth (9.0 um) and no fence, the ingress left 950 um2 of its cells
# in the horizontal channel (runs/top-seventh-pass.rst). With 12% the
# ingress's wires to the partitions overflowed the column's vertical
# tracks by about 11% (runs/top-ninth-pass.rst), so 14% is taken; the east
# units keep most of the rows that the narrow stage fences free. The room
# left below the strip becomes a band of rows under the south partitions,
# so that the south pins (test, clocks, register port) reach rows of their
# own instead of lying under a partition.
lassign [bfc_partition_grid] west_x east_x south_y north_y
puts "Floorplan: band of [format %.3f [expr {$south_y - $core_bottom}]] um below the south partitions"
lassign $partitions part0 part1 part2 part3
place_macro -macro_name [$part2 getName] -location [list $west_x $south_y] -orientation MX

# place_macro snaps a partition onto its pins' tracks, which widened the
# channels to 12.006 and 12.024 um on the outline at 50%. Each partition
# east or north of a placed one steps back until its channel is 12 um at
# most.
proc bfc_place_beside {inst x y orientation neighbour side} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  for {set step 0} {$step < 20} {incr step} {
    if {$step > 0} {
      $inst setPlacementStatus NONE
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set box [$inst getBBox]
    set near [$neighbour getBBox]
    if {$side eq "east"} {
      set gap [expr {([$box xMin] - [$near xMax]) / double($dbu)}]
      set x [expr {$x - 0.006}]
    } else {
      set gap [expr {([$box yMin] - [$near yMax]) / double($dbu)}]
      set y [expr {$y - 0.006}]
    }
    if {$gap <= 12.0} {
      return $gap
    }
  }
  error "[$inst getName]: no place within 12 um of [$neighbour getName]"
}
set vertical   [bfc_place_beside $part3 $east_x $south_y MX $part2 east]
set east_x     [expr {[[$part3 getBBox] xMin] / double($dbu)}]
set horizontal [bfc_place_beside $part0 $west_x $north_y R0 $part2 north]
bfc_place_beside $part1 $east_x $north_y R0 $part3 north
set north_y    [expr {[[$part0 getBBox] yMin] / double($dbu)}]
foreach {west east} [list $part0 $part1 $part2 $part3] {
  set gap [expr {([[$east getBBox] xMin] - [[$west getBBox] xMax]) / double($dbu)}]
  if {$gap > 12.0} {
    error "vertical channel of $gap um between [$west getName] and [$east getName]"
  }
}
puts [format "Floorplan: channels of %.3f um (vertical) and %.3f um (horizontal)" $vertical $horizontal]

# East column: the output stages stacked against the east edge below the
# strip, then two stacks of the narrow stores below them. Every SRAM's pins
# face west, towards the column's logic.
set top_y [expr {$north_y + $part_height}]
set output_stages [bfc_macros fakeram7_256x256]
set outliers      [bfc_macros fakeregfile_128x64]
set builders      [bfc_macros fakeram7_256x32]
if {[llength $output_stages] != 2 || [llength $outliers] != 4 || [llength $builders] != 2} {
  error "the top must hold 2 output stages, 4 outlier stores and 2 build stores"
}
set stage_width [expr {[[[lindex $output_stages 0] getMaster] getWidth] / double($dbu)}]
set store_width [expr {[[[lindex $outliers 0] getMaster] getWidth] / double($dbu)}]
set below [bfc_place_column $output_stages [expr {$core_right - $stage_width}] $top_y 2.0 R0]

# The four outlier stores stand in the inner stack, facing the column's
# logic, and the builder's two stores in the outer one, behind them. Each
# outlier store takes write data from all four partitions and feeds every
# lane of the egress's word registers. In the outer stack those nets had to
# leave through the 10 um gap between the stacks, and global routing of the
# top did not converge there (21,081 units after 20 rounds, R30 in the
# design review). The build stores have under a third of their pins. With a
# build store in each stack, the builder's cells filled the gap at the
# outer store's pins, and global routing overflowed there by 2,317 units
# (runs/top-seventh-pass.rst). The gap keeps its rows: without them the
# column's logic, already at 80% of its rows, overflowed by 163,406 units
# (runs/top-ninth-pass.rst).
#
# The build stores stand at the foot of the outer stack. The builder's logic
# fills the foot of the column, and with its stores at the top of the outer
# stack its store buses crossed the column beside outlier store 2, where
# global routing overflowed by 7,011 units after ten rounds.
set outer_x [expr {$core_right - $store_width}]
set inner_x [expr {$outer_x - 10.0 - $store_width}]
bfc_place_column $outliers $inner_x [expr {$below - 4.0}] 2.0 R0
set builders_top [expr {$core_bottom + 4.0}]
foreach inst $builders {
  set builders_top [expr {$builders_top + [[$inst getMaster] getHeight] / double($dbu) + 2.0}]
}
bfc_place_column $builders $outer_x [expr {$builders_top - 2.0}] 2.0 R0

# The north strip holds nothing: its rows go, so that no tap or cell can
# be placed there.
set strip_dbu [expr {round($strip * $dbu)}]
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] > $strip_dbu} {
    odb::dbRow_destroy $row
  }
}

# Unit fences, shared with the narrower revision
source $::env(BFC_ROOT)/flow/common/top_fences.tcl
bfc_top_fences $strip
