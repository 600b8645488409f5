# ================================================================
# floorplan.tcl - narrower revision floorplan from the base top
# ================================================================

# Usage: NARROW_BASE_DB=<base 6_final.odb> NARROW_OUT=<.odb>
#   BFC_ROOT=<repository> FLOW_HOME=<flow>
#   openroad -exit -no_init flow/bfc_top_narrow/floorplan.tcl

read_db $::env(NARROW_BASE_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# ----------------------------------------------------------------
# Base places
# ----------------------------------------------------------------

proc bfc_pin_shapes {bterm} {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}

set base_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  dict set base_pins [$bterm getName] [bfc_pin_shapes $bterm]
}
set base_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  dict set base_macros [$inst getName] [list [$inst getOrient] {*}[$inst getLocation]]
}

# Narrower die
set top [expr {round(0.94 * [$die yMax])}]
puts [format "Narrow: base die %.3f x %.3f um, narrower die %.3f x %.3f um" \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] \
  [expr {[$die dx] / double($dbu)}] [expr {($top - [$die yMin]) / double($dbu)}]]

# Nothing of the base may lie in the strip
foreach name [dict keys $base_pins] {
  foreach shape [dict get $base_pins $name] {
    if {[lindex $shape 4] > $top} {
      error "pin $name lies in the north strip"
    }
  }
}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [[$inst getBBox] yMax] > $top} {
    error "[$inst getName] lies in the north strip"
  }
}
set row_top 0
foreach row [$block getRows] {
  set row_top [expr {max($row_top, [[$row getBBox] yMax])}]
}
if {$row_top > $top} {
  error "rows reach into the north strip"
}

# ----------------------------------------------------------------
# Routing, fill and grid
# ----------------------------------------------------------------

set wires 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr wires
  }
  $net clearGuides
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
}

set fill 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    odb::dbInst_destroy $inst
    incr fill
  }
}
puts "Narrow: routing of $wires nets, the grid and $fill fill cells removed"

# ----------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------

# The tree builder's buffers and dummy loads and the trunk go, and every
# sink returns to the net above them. The stage scripts then build the
# trees again on the new placement.
set tree_names {^(clkbuf|clkload|delaybuf|bfc_trunk|bfc_spine|bfc_tap|bfc_clk_delay|bfc_clk_balance)}
set buffers 0
set loads 0
foreach inst [$block getInsts] {
  if {![regexp $tree_names [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  set sinks {}
  if {$output ne "" && $output ne "NULL"} {
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend sinks $iterm
      }
    }
    if {[llength [$output getBTerms]] > 0} {
      error "clock tree cell [$inst getName] drives a port"
    }
  }

  # Dummy loads drive nothing
  if {[llength $sinks] == 0} {
    odb::dbInst_destroy $inst
    if {$output ne "" && $output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr loads
    continue
  }
  if {![string match BUF* $master] || $input eq "" || $input eq "NULL"} {
    error "clock tree cell [$inst getName] ($master) cannot be taken out"
  }
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr buffers
}
puts "Narrow: $buffers clock tree buffers and $loads dummy loads removed"

# ----------------------------------------------------------------
# Die, core and tracks
# ----------------------------------------------------------------

$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] $top]
# The core reaches the die's north edge. The last row below it ends at
# 352.080 um, while the north partitions and the upper output stage keep
# the base's places up to 352.224 um, and a macro must lie in the core.
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] $top]

# Tracks count from the die's lower left corner, which stays, so the
# pins keep their tracks.
set base_tracks {}
foreach grid [$block getTrackGrids] {
  dict set base_tracks [[$grid getTechLayer] getName] [list [$grid getGridX] [$grid getGridY]]
  odb::dbTrackGrid_destroy $grid
}
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
foreach grid [$block getTrackGrids] {
  set layer [[$grid getTechLayer] getName]
  lassign [dict get $base_tracks $layer] base_x base_y
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  if {[lrange $xs 0 9] ne [lrange $base_x 0 9] || [lrange $ys 0 9] ne [lrange $base_y 0 9]} {
    error "tracks on $layer differ from the base's"
  }
}

# ----------------------------------------------------------------
# Standard cells
# ----------------------------------------------------------------

# Taps stay where the base's rows have them.
set unplaced 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_WELLTAP"} continue
  $inst setPlacementStatus NONE
  incr unplaced
}
puts "Narrow: $unplaced standard cells left for placement"

# ----------------------------------------------------------------
# Fences
# ----------------------------------------------------------------

# The base's fences, drawn by the base's own procedure from the places
# that its database gives the macros, up to the narrower die's north edge.
# The base's floorplan script is not run, because it places the macros by
# its current rule, which need not be the rule that the database was built
# with.
source $::env(BFC_ROOT)/flow/common/top_fences.tcl
bfc_top_fences [expr {$top / double($dbu)}]

# ----------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------

source $::env(BFC_ROOT)/flow/bfc_top/pdn.tcl
pdngen

# ----------------------------------------------------------------
# Pins and macros
# ----------------------------------------------------------------

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[list [$inst getOrient] {*}[$inst getLocation]] ne [dict get $base_macros [$inst getName]]} {
    error "[$inst getName] differs from the base's place"
  }
}
set kept 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[bfc_pin_shapes $bterm] ne [dict get $base_pins [$bterm getName]]} {
    error "pin [$bterm getName] differs from the base's"
  }
  incr kept
}
puts "Narrow: $kept pins as in the base"

write_db $::env(NARROW_OUT)
