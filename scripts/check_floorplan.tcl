# ================================================================
# check_floorplan.tcl - floorplan and scan targets on a placed design
# ================================================================

# Usage: CHECK_DB=<placed .odb> CHECK_LEVEL=bfc_part|bfc_top openroad -exit -no_init scripts/check_floorplan.tcl
# Prints one line a failure and ends with the number of checks passed and
# failed; the exit code is 1 on any failure.

set database $::env(CHECK_DB)
set level    $::env(CHECK_LEVEL)
set root     [file dirname [file dirname [file normalize [info script]]]]

# ----------------------------------------------------------------
# Targets
# ----------------------------------------------------------------

# Edge and layers of every port, by name pattern; the first match binds.
set targets {
  bfc_part {
    utilization {0.47 0.53}
    aspect      {1.35 1.65}
    top_layer   M5
    power_top   M5
    power_pins  M5
    keep_out    0.0
    max_chain   512
    sides {
      {in_*       west  {M4}}
      {hist_*     east  {M4}}
      {cb_*       east  {M4}}
      {olr_*      east  {M4}}
      {enc_*      east  {M4}}
      {sts_*      east  {M4}}
      {clk        south {M5}}
      {rst_n      south {M5}}
      {test_mode  south {M5}}
      {scan_*     south {M5}}
    }
  }
  bfc_top {
    utilization {0.51 0.57}
    aspect      {1.5 1.7}
    top_layer   M7
    power_top   M9
    power_pins  M9
    keep_out    0.06
    max_chain   512
    sides {
      {in_*       west  {M4 M6}}
      {pt_in_*    west  {M4 M6}}
      {out_*      east  {M4 M6}}
      {pt_out_*   east  {M4 M6}}
      {reg_*      south {M5 M7}}
      {*clk       south {M5 M7}}
      {*rst_n     south {M5 M7}}
      {test_mode  south {M5 M7}}
      {scan_*     south {M5 M7}}
    }
  }
}
if {![dict exists $targets $level]} {
  error "unknown level $level"
}
set target [dict get $targets $level]

# ----------------------------------------------------------------
# Results
# ----------------------------------------------------------------

set passed 0
set failed 0
proc check {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# ----------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------

set config_file [file join $root flow $level config.mk]
set config {}
set file [open $config_file]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> key value]} {
    dict set config $key $value
  }
}
close $file

set max_layer [expr {[dict exists $config MAX_ROUTING_LAYER] ? [dict get $config MAX_ROUTING_LAYER] : "unset"}]
check routing_layer [expr {$max_layer eq [dict get $target top_layer]}] \
  "MAX_ROUTING_LAYER $max_layer, target [dict get $target top_layer]"

if {[dict exists $config DIE_AREA]} {
  set configured [lmap value [dict get $config DIE_AREA] {expr {round($value * $dbu)}}]
  set built [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  check outline [expr {$configured eq $built}] "DIE_AREA {[dict get $config DIE_AREA]} against the database"
}

set aspect [expr {double([$die dx]) / [$die dy]}]
lassign [dict get $target aspect] low high
check aspect [expr {$aspect >= $low && $aspect <= $high}] \
  [format "%.1f x %.1f um, %.2f:1 (target %s to %s)" [um [$die dx]] [um [$die dy]] $aspect $low $high]

# ----------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------

# Cells, taps and macros over the core, as the plan defines it. At the top
# level the partitions and the channels between them are taken out, and
# the area is that of the narrower outline, without the north strip.
set cell_area  0.0
set tap_area   0.0
set macro_area 0.0
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getName] eq "bfc_part"} {
    lappend partitions $area [um [$master getWidth]] [um [$master getHeight]]
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {[llength $partitions]} {
  lassign $partitions - part_width part_height
  set channels [expr {12.0 * (2 * $part_width + 12.0) + 12.0 * 2 * $part_height}]
  set core_area [expr {[um [$die dx]] * 0.94 * [um [$die dy]] - 4 * $part_width * $part_height - $channels}]
}
set utilization [expr {($cell_area + $tap_area + $macro_area) / $core_area}]
lassign [dict get $target utilization] low high
check utilization [expr {$utilization >= $low && $utilization <= $high}] \
  [format "%.1f%% (cells %.0f, taps %.0f, macros %.0f over %.0f um2; target %.0f%% to %.0f%%)" \
    [expr {100 * $utilization}] $cell_area $tap_area $macro_area $core_area [expr {100 * $low}] [expr {100 * $high}]]

# ----------------------------------------------------------------
# Keep-out strip
# ----------------------------------------------------------------

# Nothing may lie in the north strip: no cell, macro or pin.
set strip [expr {[$die yMax] - round([dict get $target keep_out] * [$die dy])}]
set intruders {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE"} continue
  if {[[$inst getBBox] yMax] > $strip} {
    lappend intruders [$inst getName]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMax] > $strip} {
        lappend intruders [$bterm getName]
      }
    }
  }
}
check keep_out [expr {[llength $intruders] == 0}] \
  [format "%d objects above y = %.2f um %s" [llength $intruders] [um $strip] [lrange $intruders 0 4]]

# ----------------------------------------------------------------
# Pin sides and layers
# ----------------------------------------------------------------

proc pin_edge {box} {
  global die
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}

set misplaced {}
set unplaced {}
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set rule ""
  foreach entry [dict get $target sides] {
    if {[string match [lindex $entry 0] $name]} {
      set rule $entry
      break
    }
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {![llength $boxes]} {
    lappend unplaced $name
    continue
  }
  incr pin_count
  foreach box $boxes {
    set edge  [pin_edge $box]
    set layer [[$box getTechLayer] getName]
    if {$rule eq "" || $edge ne [lindex $rule 1] || $layer ni [lindex $rule 2]} {
      lappend misplaced "$name ($edge $layer)"
    }
  }
}
check pins_placed [expr {[llength $unplaced] == 0}] "[llength $unplaced] ports without a pin [lrange $unplaced 0 4]"
check pin_sides [expr {[llength $misplaced] == 0}] \
  "$pin_count pins, [llength $misplaced] on a wrong edge or layer [lrange $misplaced 0 4]"

# ----------------------------------------------------------------
# Macros
# ----------------------------------------------------------------

# Macro pins are on M4 along one vertical edge, so a macro may be mirrored
# but never turned. Each lies in the core, on the placement grid, fixed, and
# apart from the others and from every standard cell.
set macros {}
set faults {}
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend faults "$name turned [$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "$name not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend faults "$name off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
        [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set m [$macro getBBox]
    if {[$box xMin] < [$m xMax] && [$m xMin] < [$box xMax] &&
        [$box yMin] < [$m yMax] && [$m yMin] < [$box yMax]} {
      lappend faults "[$inst getName] under [$macro getName]"
    }
  }
}
check macros [expr {[llength $faults] == 0}] \
  "[llength $macros] macros, [llength $faults] faults [lrange $faults 0 4]"

# ----------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------

set power_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer ni $power_layers} {
        lappend power_layers $layer
      }
    }
  }
}
set stray {}
set limit [[[ord::get_db_tech] findLayer [dict get $target power_top]] getRoutingLevel]
foreach layer $power_layers {
  if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] > $limit} {
    lappend stray $layer
  }
}
check power_layers [expr {[llength $power_layers] && ![llength $stray]}] \
  "supply wires on [lsort $power_layers], none may lie above [dict get $target power_top]"

set pin_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend pin_layers [[$box getTechLayer] getName]
    }
  }
}
set pin_layers [lsort -unique $pin_layers]
check power_pins [expr {$pin_layers eq [dict get $target power_pins]}] \
  "supply pins on {$pin_layers}, target [dict get $target power_pins]"

# Every supply pin of every placed instance reaches a supply net.
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
check supply_pins [expr {[llength $floating] == 0}] \
  "[llength $floating] unconnected supply pins [lrange $floating 0 4]"

# ----------------------------------------------------------------
# Scan
# ----------------------------------------------------------------

# Every flop is a scan flop except the two asynchronous flops of each reset
# synchronizer. Chains run from scan_in[k] to scan_out[k] through buffers.
set scan_flops {}
set plain {}
set synchronizers 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend scan_flops $inst
  } elseif {[string match DFFASRHQN* $master]} {
    incr synchronizers
  } elseif {[regexp {^(DFF|SDF)} $master]} {
    lappend plain [$inst getName]
  }
}
check scan_flops [expr {[llength $plain] == 0 && [llength $scan_flops] > 0}] \
  "[llength $scan_flops] scan flops, $synchronizers reset synchronizer flops, [llength $plain] plain flops [lrange $plain 0 4]"

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# The next element of a chain behind a net: an SI pin or a scan_out port,
# found through buffers. A partition's chain counts as a wire from its
# scan_in pin to its scan_out pin of the same bit.
proc chain_next {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found $inst
      } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in(\[\d+\])$} $pin -> bit]} {
        set through [[$inst findITerm scan_out$bit] getNet]
        if {$through ne "NULL"} {
          lappend pending $through
        }
      } elseif {[is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
  }
  return $found
}

set chained {}
set chain_faults {}
set lengths {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> port]} continue
  set net [$bterm getNet]
  set length 0
  set end ""
  while {$net ne "NULL"} {
    set next [chain_next $net]
    if {[llength $next] != 1} {
      lappend chain_faults "chain $port splits or breaks after $length flops ($next)"
      break
    }
    set next [lindex $next 0]
    if {[string match scan_out* $next]} {
      set end $next
      break
    }
    incr length
    if {[dict exists $chained [$next getName]]} {
      lappend chain_faults "chain $port loops at [$next getName]"
      break
    }
    dict set chained [$next getName] $port
    set net [[$next findITerm QN] getNet]
  }
  if {$end ne "" && $end ne "scan_out\[$port\]"} {
    lappend chain_faults "chain $port ends at $end"
  }
  if {$length > [dict get $target max_chain]} {
    lappend chain_faults "chain $port holds $length flops"
  }
  lappend lengths $length
}
set unchained [expr {[llength $scan_flops] - [dict size $chained]}]
if {![llength $lengths]} {
  set lengths 0
}
check scan_chains [expr {[llength $chain_faults] == 0 && $unchained == 0 && [tcl::mathfunc::max {*}$lengths] > 0}] \
  "[llength $lengths] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops,\
 $unchained scan flops off the chains [lrange $chain_faults 0 4]"

set free_enable {}
foreach inst $scan_flops {
  if {[[$inst findITerm SE] getNet] eq "NULL"} {
    lappend free_enable [$inst getName]
  }
}
check scan_enable [expr {[llength $free_enable] == 0}] "[llength $free_enable] scan flops without scan enable"

# ----------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
