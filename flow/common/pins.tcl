# ================================================================
# pins.tcl - pin placement by port name and edge
# ================================================================

# Port names matching the patterns, in pattern order, each bus from bit 0
proc bfc_ports {patterns {direction ""}} {
  set block [ord::get_db_block]
  set ordered {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {![string match $pattern $name] || $name in $ordered} continue
      if {$direction ne "" && [string tolower [$bterm getIoType]] ne $direction} continue
      if {![regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
        set base $name
        set bit -1
      }
      lappend found [list $base $bit $name]
    }
    foreach entry [lsort -integer -index 1 [lsort -dictionary -index 0 $found]] {
      lappend ordered [lindex $entry 2]
    }
  }
  return $ordered
}

# Spread pins evenly on one edge between two offsets along it (um), on the
# layer's tracks. West and east take a horizontal layer, south and north a
# vertical one.
proc bfc_place_edge {names edge layer_name from to} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set width [expr {[$layer getWidth] / double($dbu)}]
  set depth [expr {4 * [$layer getPitch] / double($dbu)}]

  # track origin and pitch along the edge
  set grid [$block findTrackGrid $layer]
  if {$edge in {west east}} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set origin [lindex $tracks 0]
  set pitch  [expr {[lindex $tracks 1] - $origin}]

  set count [llength $names]
  set step  [expr {($to - $from) / double($count)}]
  set index 0
  foreach name $names {
    set along [expr {round(($from + ($index + 0.5) * $step) * $dbu)}]
    set along [expr {($origin + round(double($along - $origin) / $pitch) * $pitch) / double($dbu)}]
    switch $edge {
      west  { set location [list [expr {[$die xMin] / double($dbu)}] $along] }
      east  { set location [list [expr {[$die xMax] / double($dbu)}] $along] }
      south { set location [list $along [expr {[$die yMin] / double($dbu)}]] }
      north { set location [list $along [expr {[$die yMax] / double($dbu)}]] }
    }
    if {$edge in {west east}} {
      set size [list $depth $width]
    } else {
      set size [list $width $depth]
    }
    place_pin -pin_name $name -layer $layer_name -location $location \
      -pin_size $size -force_to_die_boundary
    incr index
  }
}
