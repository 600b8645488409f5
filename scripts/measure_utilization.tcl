# ================================================================
# measure_utilization.tcl - utilization of a partition or the top
# ================================================================

# Usage: MEASURE_DB=<.odb> openroad -exit -no_init scripts/measure_utilization.tcl
# The level follows from the block's name. Exit code 1 on a miss, and on
# anything that cannot be measured.

set database $::env(MEASURE_DB)
if {![file exists $database]} {
  puts "FAIL utilization: no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set level [$block getName]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# Target and allowed window, in percent
set targets {
  bfc_part {50 47 53}
  bfc_top  {54 51 57}
}
if {![dict exists $targets $level]} {
  puts "FAIL utilization: unknown level $level"
  exit 1
}
lassign [dict get $targets $level] target low high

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

proc um2 {width height} {
  global dbu
  return [expr {double($width) * $height / $dbu / $dbu}]
}

# ----------------------------------------------------------------
# Areas by kind
# ----------------------------------------------------------------

# Fillers and decaps (LEF class CORE SPACER) are not counted. Any master
# of a class not listed here stops the measurement.
set cells      0.0
set taps       0.0
set macros     0.0
set cell_count 0
set unplaced   0
set partitions {}
set unknown    {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [um2 [$master getWidth] [$master getHeight]]
  set type [$master getType]
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    incr unplaced
  }
  if {[$master getName] eq "bfc_part"} {
    lappend partitions $inst
  } elseif {$type eq "BLOCK"} {
    set macros [expr {$macros + $area}]
  } elseif {$type eq "CORE_WELLTAP"} {
    set taps [expr {$taps + $area}]
  } elseif {$type eq "CORE_SPACER"} {
    continue
  } elseif {$type in {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}} {
    set cells [expr {$cells + $area}]
    incr cell_count
  } else {
    lappend unknown "[$inst getName] ($type)"
  }
}
if {[llength $unknown]} {
  puts "FAIL utilization: [llength $unknown] instances of an unexpected class [lrange $unknown 0 4]"
  exit 1
}
if {$cell_count == 0} {
  puts "FAIL utilization: no standard cells in $database"
  exit 1
}

# ----------------------------------------------------------------
# Partition
# ----------------------------------------------------------------

# Cells, taps and macros over the partition's core
if {$level eq "bfc_part"} {
  set core [$block getCoreArea]
  set core_area [um2 [$core dx] [$core dy]]
  set utilization [expr {100.0 * ($cells + $taps + $macros) / $core_area}]
  check "utilization $level" [expr {$utilization >= $low && $utilization <= $high}] \
    [format "%.1f%% (cells %.0f, taps %.0f, macros %.0f over a core of %.0f um2), target %d%% (%d%% to %d%%), %d of %d instances unplaced" \
      $utilization $cells $taps $macros $core_area $target $low $high $unplaced [llength [$block getInsts]]]
}

# ----------------------------------------------------------------
# Top
# ----------------------------------------------------------------

# The top's own cells and macros over the narrower outline less the four
# partitions and the 12 um channels. Taps are not part of this rule and are
# shown apart. The revision follows from the outline: the base is 1.6:1,
# the narrower one 0.94 times as high.
if {$level eq "bfc_top"} {
  if {[llength $partitions] != 4} {
    puts "FAIL utilization: [llength $partitions] partitions in the top, four expected"
    exit 1
  }
  set master [[lindex $partitions 0] getMaster]
  set part_width  [expr {[$master getWidth] / double($dbu)}]
  set part_height [expr {[$master getHeight] / double($dbu)}]
  set width  [expr {[$die dx] / double($dbu)}]
  set height [expr {[$die dy] / double($dbu)}]
  set aspect [expr {$width / $height}]
  if {abs($aspect / 1.6 - 1) < 0.01} {
    set revision base
    set narrow_height [expr {0.94 * $height}]
  } elseif {abs($aspect * 0.94 / 1.6 - 1) < 0.01} {
    set revision narrower
    set narrow_height $height
  } else {
    puts [format "FAIL utilization: outline %.3f x %.3f um (%.3f:1) is neither revision" $width $height $aspect]
    exit 1
  }

  set channels  [expr {12.0 * (2 * $part_width + 12.0) + 12.0 * 2 * $part_height}]
  set occupied  [expr {4 * $part_width * $part_height + $channels}]
  set own_area  [expr {$width * $narrow_height - $occupied}]
  set utilization [expr {100.0 * ($cells + $macros) / $own_area}]
  check "utilization $level $revision" [expr {$utilization >= $low && $utilization <= $high}] \
    [format "%.1f%% (cells %.0f, macros %.0f over %.0f um2 of a %.3f x %.3f um outline, less 4 partitions of %.3f x %.3f um and %.0f um2 of channels), target %d%% (%d%% to %d%%)" \
      $utilization $cells $macros $own_area $width $narrow_height $part_width $part_height $channels $target $low $high]
  puts [format "NOTE taps %.0f um2 are not counted (with them %.1f%%), %d of %d instances unplaced" \
    $taps [expr {100.0 * ($cells + $taps + $macros) / $own_area}] $unplaced [llength [$block getInsts]]]
  if {$revision eq "base"} {
    set base_area [expr {$width * $height - $occupied}]
    puts [format "NOTE over the base outline (%.3f x %.3f um, strip included) the same cells fill %.1f%% of %.0f um2" \
      $width $height [expr {100.0 * ($cells + $macros) / $base_area}] $base_area]
  }
}

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
