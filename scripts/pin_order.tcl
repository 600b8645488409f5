# ================================================================
# pin_order.tcl - pin order file of a top level database
# ================================================================

# Usage: CHECK_DB=<.odb> PIN_FILE=<out> [PIN_TITLE=<first line>]
#   openroad -exit -no_init scripts/pin_order.tcl
# One line a pin shape, each edge in order along it: west and east from
# south to north, south and north from west to east. Supply pins are the
# grid's M9 straps and are left out.

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

# Shapes by edge
set shapes {west {} east {} south {} north {}}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes $box
    }
  }
  if {[llength $boxes] == 0} {
    error "pin [$bterm getName] has no shape"
  }
  foreach box $boxes {
    if {[$box xMin] == [$die xMin]} {
      set edge west
      set along [$box yMin]
    } elseif {[$box xMax] == [$die xMax]} {
      set edge east
      set along [$box yMin]
    } elseif {[$box yMin] == [$die yMin]} {
      set edge south
      set along [$box xMin]
    } elseif {[$box yMax] == [$die yMax]} {
      set edge north
      set along [$box xMin]
    } else {
      error "pin [$bterm getName] does not touch the die's edge"
    }
    dict lappend shapes $edge [list $along [$bterm getName] [$bterm getIoType] \
      [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Pin order file
set out [open $::env(PIN_FILE) w]
if {[info exists ::env(PIN_TITLE)]} {
  puts $out "# $::env(PIN_TITLE)"
}
puts $out "# die [um [$die dx]] x [um [$die dy]] um, coordinates in um from its lower left corner"
puts $out [format "# %-5s %5s  %-20s %-6s %-5s %10s %10s %10s %10s" edge order name direction layer x0 y0 x1 y1]
set count 0
foreach edge {west east south north} {
  set order 0
  foreach shape [lsort -integer -index 0 [lsort -index 3 [lsort -index 1 [dict get $shapes $edge]]]] {
    lassign $shape along name direction layer x0 y0 x1 y1
    incr order
    puts $out [format "%-7s %5d  %-20s %-6s %-5s %10s %10s %10s %10s" $edge $order $name $direction $layer \
      [um $x0] [um $y0] [um $x1] [um $y1]]
    incr count
  }
}
close $out
puts "Pins: $count pin shapes written to $::env(PIN_FILE)"
