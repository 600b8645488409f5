# ================================================================
# layout_boxes.tcl - die, macros and cells of a database as text
# ================================================================

# Usage: CHECK_DB=<.odb> BOX_FILE=<.txt> [BOX_LAYERS="M6 M7"]
#   openroad -exit -no_init scripts/layout_boxes.tcl

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set out [open $::env(BOX_FILE) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE"} continue
  set box [$inst getBBox]
  set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}]
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Wires of the named layers, signal and supply
set layers [expr {[info exists ::env(BOX_LAYERS)] ? $::env(BOX_LAYERS) : ""}]
if {$layers ne ""} {
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set iter [odb::dbWirePathItr]
      $iter begin $wire
      while {[$iter getNextPath $path]} {
        while {[$iter getNextShape $path_shape]} {
          set shape [$path_shape cget -shape]
          if {[$shape isVia]} continue
          set layer [[$shape getTechLayer] getName]
          if {$layer in $layers} {
            puts $out "wire_$layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
          }
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set layer [[$box getTechLayer] getName]
        if {$layer in $layers} {
          puts $out "wire_$layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
      }
    }
  }
}
close $out
