# ================================================================
# floorplan.tcl - partitions and macros of the top level
# ================================================================

source $::env(BFC_ROOT)/flow/common/macros.tcl
source $::env(BFC_ROOT)/flow/common/fences.tcl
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
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set strip       [expr {0.94 * [$die yMax] / double($dbu)}]

# Partitions in name order: 0 north-west, 1 north-east, 2 south-west, 3 south-east
set partitions [bfc_macros bfc_part]
if {[llength $partitions] != 4} {
  error "the top must hold four partitions"
}
set master [[lindex $partitions 0] getMaster]
set part_width  [expr {[$master getWidth] / double($dbu)}]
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

# The builder's two stores stand in the inner stack, facing its logic, and
# the four outlier stores in the outer one. With a build store in each
# stack, the builder's cells filled the 10 um gap at the outer store's pins,
# and global routing overflowed there by 2,317 units
# (runs/top-seventh-pass.rst). The gap keeps its rows: without them the
# column's logic, already at 80% of its rows, overflowed by 163,406 units
# (runs/top-ninth-pass.rst).
set outer_x [expr {$core_right - $store_width}]
set inner_x [expr {$outer_x - 10.0 - $store_width}]
bfc_place_column $outliers $outer_x [expr {$below - 4.0}] 2.0 R0
bfc_place_column $builders $inner_x [expr {$below - 4.0}] 2.0 R0

# The north strip holds nothing: its rows go, so that no tap or cell can
# be placed there.
set strip_dbu [expr {round($strip * $dbu)}]
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] > $strip_dbu} {
    odb::dbRow_destroy $row
  }
}

# Pass-through stages beside their pins. Placed freely, stage 2 spread
# along the whole bus between the columns, and its paths to the east pins
# (450 ps of the cycle) came out 157 ps short. Each stage is fenced into a
# strip of 2.16 um, one flop a row, at the west edge and 12 um west of the
# east SRAMs, and the bus between them keeps the full cycle. Strips of
# 4 um were three quarters empty, and the east units need the rows.
set sram_x [expr {$core_right - $stage_width}]
set column_x [expr {$east_x + $part_width}]
set stage_strip 2.16
bfc_fence u_pass_west $core_left $core_bottom [expr {$core_left + $stage_strip}] $strip

# The ingress beside the first stage, between it and the west partitions.
# Unfenced, its slots and tile records spread along the horizontal
# channel, and a slot gate's copy then clocked flops 240 um apart (866 ps
# of clock slew at sign-off).
bfc_fence u_ingress [expr {$core_left + $stage_strip}] $core_bottom $west_x $strip
bfc_fence u_pass_east [expr {$sram_x - 12.0 - $stage_strip}] $core_bottom [expr {$sram_x - 12.0}] $strip

# The east units in the east column, on both sides of the second stage's
# strip. Placed freely, their cells spread over the channels to the
# partitions' east edges, and placed paths inside the egress and the
# builder lost up to 1 ns to wire (runs/top-fifth-pass.rst).
bfc_fence u_egress $column_x $core_bottom [expr {$sram_x - 12.0 - $stage_strip}] $strip
set east_group [$block findGroup u_egress]
odb::dbBox_create [$east_group getRegion] [expr {round(($sram_x - 12.0) * $dbu)}] [expr {round($core_bottom * $dbu)}] \
  [expr {round($core_right * $dbu)}] [expr {round($strip * $dbu)}]
foreach prefix {u_huff u_merge u_outlier u_regs} {
  set count 0
  foreach inst [$block getInsts] {
    if {[string first "$prefix." [$inst getName]] == 0 || [string first "$prefix/" [$inst getName]] == 0} {
      $east_group addInst $inst
      incr count
    }
  }
  if {$count == 0} {
    error "no cells of $prefix to fence"
  }
  puts "Floorplan: $count cells of $prefix fenced with u_egress"
}

# Top-level cells between east units
# Synthesis leaves some logic at the top level, outside every unit. In the
# thirteenth pass 270 such cells of the register port's and the egress's
# nets stood in the band below u_part3, west of the column, where global
# routing overflowed by 923 units (runs/top-twelfth-pass.rst). A fence of
# every top-level cell took the west column's few along too, and their
# paths lost 169 ps. Only the cells whose every net stays within the east
# units join the column's fence.
set east_units {u_egress u_huff u_merge u_outlier u_regs}
set glue 0
foreach inst [$block getInsts] {
  if {[regexp {[./]} [$inst getName]] || [[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} continue
  set units {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      if {[regexp {^(u_[a-z_0-9]+)[./]} [[$other getInst] getName] - unit]} {
        dict set units $unit 1
      }
    }
  }
  set units [dict keys $units]
  if {[llength $units] == 0} continue
  set outside 0
  foreach unit $units {
    if {$unit ni $east_units} {
      set outside 1
    }
  }
  if {!$outside} {
    $east_group addInst $inst
    incr glue
  }
}
puts "Floorplan: $glue top-level cells between east units fenced with u_egress"
