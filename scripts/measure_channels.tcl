# ================================================================
# measure_channels.tcl - partition grid, channels and north strip
# ================================================================

# Usage: MEASURE_DB=<top .odb> openroad -exit -no_init scripts/measure_channels.tcl
# Exit code 1 on a miss, and on anything that cannot be measured.

set database $::env(MEASURE_DB)
if {![file exists $database]} {
  puts "FAIL channels: no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
if {[$block getName] ne "bfc_top"} {
  puts "FAIL channels: the block is [$block getName], not bfc_top"
  exit 1
}

set passed 0
set failed 0
proc check {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: [string trimright $detail]"
  } else {
    incr failed
    puts "FAIL $name: [string trimright $detail]"
  }
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# ----------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------

# Database orientations: R0 is N, MX is FS.
set planned {
  u_part0 {north-west R0 N}
  u_part1 {north-east R0 N}
  u_part2 {south-west MX FS}
  u_part3 {south-east MX FS}
}
set boxes {}
foreach {name plan} $planned {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "bfc_part"} {
    puts "FAIL channels: no bfc_part instance $name"
    exit 1
  }
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    puts "FAIL channels: $name is not placed"
    exit 1
  }
  lassign $plan corner orient label
  set box [$inst getBBox]
  dict set boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  check "orientation $name" [expr {[$inst getOrient] eq $orient}] \
    "[$inst getOrient], planned $orient ($label)"
}

lassign [dict get $boxes u_part0] nw_x0 nw_y0 nw_x1 nw_y1
lassign [dict get $boxes u_part1] ne_x0 ne_y0 ne_x1 ne_y1
lassign [dict get $boxes u_part2] sw_x0 sw_y0 sw_x1 sw_y1
lassign [dict get $boxes u_part3] se_x0 se_y0 se_x1 se_y1

# Two columns and two rows, each edge shared exactly
set aligned [expr {$nw_x0 == $sw_x0 && $nw_x1 == $sw_x1 && $ne_x0 == $se_x0 && $ne_x1 == $se_x1 &&
                   $nw_y0 == $ne_y0 && $nw_y1 == $ne_y1 && $sw_y0 == $se_y0 && $sw_y1 == $se_y1}]
set ordered [expr {$nw_x1 <= $ne_x0 && $sw_x1 <= $se_x0 && $sw_y1 <= $nw_y0 && $se_y1 <= $ne_y0}]
check "grid" [expr {$aligned && $ordered}] \
  [format "u_part0 at (%.3f, %.3f), u_part1 at (%.3f, %.3f), u_part2 at (%.3f, %.3f), u_part3 at (%.3f, %.3f) um; planned 2 x 2, 0 and 1 north, 0 and 2 west, in shared columns and rows" \
    [um $nw_x0] [um $nw_y0] [um $ne_x0] [um $ne_y0] [um $sw_x0] [um $sw_y0] [um $se_x0] [um $se_y0]]

# ----------------------------------------------------------------
# Channels
# ----------------------------------------------------------------

# Exactly 12 um, to the database unit
set width [expr {round(12.0 * $dbu)}]
foreach {name gap} [list \
    "vertical channel, north row"     [expr {$ne_x0 - $nw_x1}] \
    "vertical channel, south row"     [expr {$se_x0 - $sw_x1}] \
    "horizontal channel, west column" [expr {$nw_y0 - $sw_y1}] \
    "horizontal channel, east column" [expr {$ne_y0 - $se_y1}]] {
  check $name [expr {$gap == $width}] [format "%.3f um, planned 12.000 um (at most 12 um)" [um $gap]]
}

# ----------------------------------------------------------------
# North strip
# ----------------------------------------------------------------

# The base is 1.6:1 and keeps the top 6% of its height empty. The
# narrower revision has no strip, but no pin may lie on its north edge in
# either. Supply pins are left out: the mesh reaches the die's edge.
set aspect [expr {double([$die dx]) / [$die dy]}]
if {abs($aspect / 1.6 - 1) < 0.01} {
  set revision base
} elseif {abs($aspect * 0.94 / 1.6 - 1) < 0.01} {
  set revision narrower
} else {
  puts [format "FAIL channels: outline %.3f x %.3f um (%.3f:1) is neither revision" [um [$die dx]] [um [$die dy]] $aspect]
  exit 1
}

set north_pins {}
set strip_pins {}
set strip [expr {[$die yMax] - round(0.06 * [$die dy])}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMax] >= [$die yMax]} {
        lappend north_pins [$bterm getName]
      }
      if {[$box yMax] > $strip} {
        lappend strip_pins [$bterm getName]
      }
    }
  }
}
set north_pins [lsort -unique $north_pins]
set strip_pins [lsort -unique $strip_pins]
check "north edge pins" [expr {[llength $north_pins] == 0}] \
  "[llength $north_pins] signal pins on the north edge, planned none [lrange $north_pins 0 4]"

if {$revision eq "base"} {
  set strip_cells  {}
  set strip_macros {}
  set unplaced 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      incr unplaced
      continue
    }
    if {[[$inst getBBox] yMax] > $strip} {
      if {[[$inst getMaster] isBlock]} {
        lappend strip_macros [$inst getName]
      } else {
        lappend strip_cells [$inst getName]
      }
    }
  }
  if {$unplaced} {
    puts "FAIL channels: $unplaced instances unplaced, the strip cannot be judged"
    exit 1
  }
  set found [expr {[llength $strip_cells] + [llength $strip_macros] + [llength $strip_pins]}]
  check "north strip" [expr {$found == 0}] \
    [format "%d cells, %d macros or partitions, %d signal pins above y = %.3f um (6%% of %.3f um), planned none %s" \
      [llength $strip_cells] [llength $strip_macros] [llength $strip_pins] [um $strip] [um [$die dy]] \
      [lrange [concat $strip_macros $strip_pins $strip_cells] 0 4]]
} else {
  puts [format "NOTE narrower revision (%.3f x %.3f um): it has no strip" [um [$die dx]] [um [$die dy]]]
}

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
