# ================================================================
# check_floorplan.tcl - floorplan and scan targets on a placed design
# ================================================================

# Usage: CHECK_DB=<placed .odb> CHECK_LEVEL=bfc_part|bfc_top|bfc_top_narrow
#   [CHECK_FENCES=<floorplan .odb>] openroad -exit -no_init scripts/check_floorplan.tcl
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
    stage_strip 2.16
    stage_gap   12.0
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
# The narrower revision cuts the base's die at the strip and keeps the rest.
dict set targets bfc_top_narrow [dict merge [dict get $targets bfc_top] {
  aspect      {1.6 1.8}
  keep_out    0.0
  die_height  0.94
}]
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

proc read_config {path} {
  global root
  set config {}
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*include\s+\$\(BFC_ROOT\)/(\S+)\s*$} $line -> included]} {
      set config [dict merge $config [read_config [file join $root $included]]]
    } elseif {[regexp {^\s*export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> key value]} {
      dict set config $key $value
    }
  }
  close $file
  return $config
}
set config [read_config [file join $root flow $level config.mk]]

set max_layer [expr {[dict exists $config MAX_ROUTING_LAYER] ? [dict get $config MAX_ROUTING_LAYER] : "unset"}]
check routing_layer [expr {$max_layer eq [dict get $target top_layer]}] \
  "MAX_ROUTING_LAYER $max_layer, target [dict get $target top_layer]"

if {[dict exists $config DIE_AREA]} {
  set configured [lmap value [dict get $config DIE_AREA] {expr {round($value * $dbu)}}]
  set detail "DIE_AREA {[dict get $config DIE_AREA]}"
  if {[dict exists $target die_height]} {
    lset configured 3 [expr {round([dict get $target die_height] * [lindex $configured 3])}]
    append detail " cut at [dict get $target die_height] of its height"
  }
  set built [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  check outline [expr {$configured eq $built}] "$detail against the database"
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
  set outline [expr {(1.0 - [dict get $target keep_out]) * [um [$die dy]]}]
  set core_area [expr {[um [$die dx]] * $outline - 4 * $part_width * $part_height - $channels}]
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
# Fences
# ----------------------------------------------------------------

# Global placement drops the fences, so they are read from the floorplan
# database (CHECK_FENCES, by default CHECK_DB). The ingress's fence may end
# up to a site short of the west partitions, which place_macro moves onto
# their pins' tracks.
proc fence_boxes {block name} {
  set group [$block findGroup $name]
  if {$group eq "NULL" || [$group getRegion] eq "NULL"} {
    return {}
  }
  set boxes {}
  foreach box [[$group getRegion] getBoundaries] {
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort -integer -index 0 $boxes]
}

if {[dict exists $target stage_strip]} {
  set fence_path [expr {[info exists ::env(CHECK_FENCES)] ? $::env(CHECK_FENCES) : $database}]
  set fence_block $block
  if {[file normalize $fence_path] ne [file normalize $database]} {
    set fence_db [odb::dbDatabase_create]
    odb::read_db $fence_db $fence_path
    set fence_block [[$fence_db getChip] getBlock]
  }
  set fence_die  [$fence_block getDieArea]
  set fence_core [$fence_block getCoreArea]
  set fence_top  [expr {[$fence_die yMax] - round([dict get $target keep_out] * [$fence_die dy])}]
  set strip_width [expr {round([dict get $target stage_strip] * $dbu)}]
  set stage_gap   [expr {round([dict get $target stage_gap] * $dbu)}]

  # Presence and height
  set fence_faults {}
  foreach name {u_pass_west u_ingress u_pass_east u_egress} {
    set group [$fence_block findGroup $name]
    if {$group eq "NULL" || [$group getRegion] eq "NULL"} {
      lappend fence_faults "$name missing"
      continue
    }
    if {[[$group getRegion] getRegionType] ne "INCLUSIVE"} {
      lappend fence_faults "$name [[$group getRegion] getRegionType]"
    }
    foreach box [fence_boxes $fence_block $name] {
      if {[lindex $box 1] != [$fence_core yMin] || [lindex $box 3] != $fence_top} {
        lappend fence_faults [format "%s from y = %.3f to %.3f um" $name [um [lindex $box 1]] [um [lindex $box 3]]]
      }
    }
  }
  check fences [expr {[llength $fence_faults] == 0}] \
    [format "4 fences from y = %.3f to %.3f um in %s, %d faults %s" \
      [um [$fence_core yMin]] [um $fence_top] [file tail $fence_path] [llength $fence_faults] [lrange $fence_faults 0 4]]

  # Column edges from the macros
  set west_edge ""
  set east_edge ""
  set sram_x    ""
  foreach inst [$fence_block getInsts] {
    set box [$inst getBBox]
    switch [[$inst getMaster] getName] {
      bfc_part {
        if {$west_edge eq "" || [$box xMin] < $west_edge} {
          set west_edge [$box xMin]
        }
        if {$east_edge eq "" || [$box xMax] > $east_edge} {
          set east_edge [$box xMax]
        }
      }
      fakeram7_256x256 {
        if {$sram_x eq "" || [$box xMin] < $sram_x} {
          set sram_x [$box xMin]
        }
      }
    }
  }
  set site [[[lindex [$fence_block getRows] 0] getSite] getWidth]

  # Stage strips
  set west_strip [fence_boxes $fence_block u_pass_west]
  set east_strip [fence_boxes $fence_block u_pass_east]
  set strip_faults {}
  if {[llength $west_strip] != 1 || [llength $east_strip] != 1 || $sram_x eq ""} {
    lappend strip_faults "[llength $west_strip] and [llength $east_strip] boxes for the strips, output stages [expr {$sram_x eq "" ? "missing" : "placed"}]"
  } else {
    lassign [lindex $west_strip 0] wx0 - wx1
    lassign [lindex $east_strip 0] ex0 - ex1
    if {$wx0 != [$fence_core xMin]} {
      lappend strip_faults [format "u_pass_west at x = %.3f um" [um $wx0]]
    }
    if {$wx1 - $wx0 != $strip_width} {
      lappend strip_faults [format "u_pass_west %.3f um wide" [um [expr {$wx1 - $wx0}]]]
    }
    if {$ex1 - $ex0 != $strip_width} {
      lappend strip_faults [format "u_pass_east %.3f um wide" [um [expr {$ex1 - $ex0}]]]
    }
    if {$sram_x - $ex1 != $stage_gap} {
      lappend strip_faults [format "u_pass_east %.3f um west of the output stages" [um [expr {$sram_x - $ex1}]]]
    }
  }
  check stage_strips [expr {[llength $strip_faults] == 0}] \
    [format "target %.3f um wide, the east one %.3f um west of the output stages, %d faults %s" \
      [dict get $target stage_strip] [dict get $target stage_gap] [llength $strip_faults] $strip_faults]

  # Ingress and east column
  set edge_faults {}
  set ingress [fence_boxes $fence_block u_ingress]
  set column  [fence_boxes $fence_block u_egress]
  if {[llength $ingress] != 1 || [llength $west_strip] != 1 || $west_edge eq ""} {
    lappend edge_faults "u_ingress in [llength $ingress] boxes"
  } else {
    lassign [lindex $ingress 0] ix0 - ix1
    if {$ix0 != [lindex $west_strip 0 2] || $ix1 > $west_edge || $west_edge - $ix1 >= $site} {
      lappend edge_faults [format "u_ingress from x = %.3f to %.3f um, west strip ends at %.3f, partitions at %.3f" \
        [um $ix0] [um $ix1] [um [lindex $west_strip 0 2]] [um $west_edge]]
    }
  }
  if {[llength $column] != 2 || [llength $east_strip] != 1 || $east_edge eq ""} {
    lappend edge_faults "u_egress in [llength $column] boxes"
  } else {
    set expected [list $east_edge [lindex $east_strip 0 0] [lindex $east_strip 0 2] [$fence_core xMax]]
    set drawn [list [lindex $column 0 0] [lindex $column 0 2] [lindex $column 1 0] [lindex $column 1 2]]
    if {$drawn ne $expected} {
      lappend edge_faults "u_egress from x = [lmap value $drawn {format %.3f [um $value]}] um,\
 expected [lmap value $expected {format %.3f [um $value]}]"
    }
  }
  check fence_edges [expr {[llength $edge_faults] == 0}] "[llength $edge_faults] faults $edge_faults"

  # Members
  set homes {
    u_pass_west u_pass_west  u_ingress u_ingress  u_pass_east u_pass_east
    u_egress u_egress  u_huff u_egress  u_merge u_egress  u_outlier u_egress  u_regs u_egress
  }
  set east_units {u_egress u_huff u_merge u_outlier u_regs}
  set members 0
  set strays {}
  set glue 0
  set glue_out {}
  set glue_in {}
  foreach inst [$fence_block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set name  [$inst getName]
    set group [$inst getGroup]
    set group [expr {$group eq "NULL" ? "none" : [$group getName]}]
    if {[regexp {[./]} $name]} {
      if {[regexp {^(u_[a-z_0-9]+)[./]} $name - unit] && [dict exists $homes $unit]} {
        incr members
        if {$group ne [dict get $homes $unit]} {
          lappend strays "$name in $group"
        }
      }
      continue
    }
    if {[[$inst getMaster] getType] ne "CORE"} continue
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
    set east 1
    foreach unit $units {
      if {$unit ni $east_units} {
        set east 0
      }
    }
    if {$east} {
      incr glue
      if {$group ne "u_egress"} {
        lappend glue_out $name
      }
    } elseif {$group eq "u_egress"} {
      lappend glue_in $name
    }
  }
  check fence_members [expr {$members > 0 && [llength $strays] == 0}] \
    "$members cells of the fenced units, [llength $strays] outside their fence [lrange $strays 0 4]"
  check east_glue [expr {[llength $glue_out] == 0 && [llength $glue_in] == 0}] \
    "$glue top-level cells between east units, [llength $glue_out] of them outside u_egress's fence,\
 [llength $glue_in] other top-level cells inside it [lrange [concat $glue_out $glue_in] 0 4]"
}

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
