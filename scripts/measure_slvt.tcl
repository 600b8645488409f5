# ================================================================
# measure_slvt.tcl - SLVT share of a level's standard cells
# ================================================================

# Usage: MEASURE_DB=<.odb> openroad -exit -no_init scripts/measure_slvt.tcl
# Exit code 1 on a miss, and on anything that cannot be measured.

set database $::env(MEASURE_DB)
set limit    32.0
if {![file exists $database]} {
  puts "FAIL slvt: no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set level [$block getName]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------
# Cells by threshold voltage
# ----------------------------------------------------------------

# The flavour is the suffix of the ASAP7 cell name (_L, _R, _SL). Taps,
# fillers and decaps carry no logic and are counted apart. Macros and
# partitions are not standard cells.
set count    {LVT 0 RVT 0 SLVT 0}
set area     {LVT 0.0 RVT 0.0 SLVT 0.0}
set physical 0
set unknown  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    incr physical
    continue
  }
  if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> suffix]} {
    lappend unknown [$master getName]
    continue
  }
  set flavour [dict get {L LVT R RVT SL SLVT} $suffix]
  dict incr count $flavour
  dict set area $flavour [expr {[dict get $area $flavour] +
    double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set unknown [lsort -unique $unknown]
if {[llength $unknown]} {
  puts "FAIL slvt $level: [llength $unknown] masters of no known flavour [lrange $unknown 0 4]"
  exit 1
}
set cells [tcl::mathop::+ {*}[dict values $count]]
if {$cells == 0} {
  puts "FAIL slvt $level: no standard cells in $database"
  exit 1
}
set total_area [tcl::mathop::+ {*}[dict values $area]]

# ----------------------------------------------------------------
# Share
# ----------------------------------------------------------------

set share      [expr {100.0 * [dict get $count SLVT] / $cells}]
set area_share [expr {100.0 * [dict get $area SLVT] / $total_area}]
set verdict    [expr {$share <= $limit ? "PASS" : "FAIL"}]
puts [format "%s slvt %s: %.1f%% of cells (%d of %d), %.1f%% of cell area (%.1f of %.1f um2), limit at most %.0f%% of cells" \
  $verdict $level $share [dict get $count SLVT] $cells $area_share [dict get $area SLVT] $total_area $limit]
puts [format "NOTE LVT %d cells (%.1f um2), RVT %d (%.1f um2), SLVT %d (%.1f um2), %d taps, fillers and decaps not counted" \
  [dict get $count LVT] [dict get $area LVT] [dict get $count RVT] [dict get $area RVT] \
  [dict get $count SLVT] [dict get $area SLVT] $physical]

if {$verdict eq "PASS"} {
  puts "1 passed, 0 failed"
} else {
  puts "0 passed, 1 failed"
  exit 1
}
