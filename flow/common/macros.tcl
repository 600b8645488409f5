# ================================================================
# macros.tcl - macro queries and row placement
# ================================================================

# Macro instances of one master whose names match a pattern, in name order
proc bfc_macros {master_name {pattern *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[[$inst getMaster] getName] ne $master_name} continue
    if {![string match $pattern [$inst getName]]} continue
    lappend found [list [$inst getName] $inst]
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

# Place macros side by side from x (um) eastwards with their lower edge at y,
# or their upper edge at y when the row hangs from it. Returns the next x.
proc bfc_place_row {insts x y gap orientation {hang 0}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst $insts {
    set master [$inst getMaster]
    set width  [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    set bottom [expr {$hang ? $y - $height : $y}]
    place_macro -macro_name [$inst getName] -location [list $x $bottom] \
      -orientation $orientation
    set x [expr {$x + $width + $gap}]
  }
  return $x
}

# Stack macros southwards from y (um), the first one's upper edge at y, all
# with their west edge at x. Returns the lower edge of the last one.
proc bfc_place_column {insts x y gap orientation} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst $insts {
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    set y [expr {$y - $height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] \
      -orientation $orientation
    set y [expr {$y - $gap}]
  }
  return [expr {$y + $gap}]
}
