# ================================================================
# report_timing.tcl - placed timing at the slow corner
# ================================================================

# Usage: CHECK_DB=<.odb> CHECK_LEVEL=bfc_part|bfc_top [CHECK_MODE=func]
#   [REPORT_MARGIN=<ps>] openroad -exit -no_init scripts/report_timing.tcl
# Prints WNS and TNS with placement parasitics, and the worst path of each
# distinct start and end group with its logic levels, down to the margin.

set database $::env(CHECK_DB)
set level    $::env(CHECK_LEVEL)
set mode     [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
set root     [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/asap7
set views    [expr {[info exists ::env(CHECK_VIEWS)] ? $::env(CHECK_VIEWS) : [file join [file dirname $database] .. bfc_part]}]

source [file join $root scripts slow_libraries.tcl]
bfc_read_slow_libraries $root $level $views
read_db $database

# Timed as sign-off times the mode, with the test controls held
set ::env(SIGNOFF_MODE) $mode
read_sdc [file join $root constraints $level.$mode.sdc]
if {$level eq "bfc_top"} {
  set ::env(PLATFORM_DIR) $platform
  source [file join $root flow bfc_top parasitics.tcl]
} else {
  source $platform/setRC.tcl
}
estimate_parasitics -placement

report_worst_slack -max
report_tns
report_worst_slack -min

# Worst paths, one for each start and end group
set margin [expr {[info exists ::env(REPORT_MARGIN)] ? $::env(REPORT_MARGIN) : 0}]
set seen {}
set shown 0
foreach path [find_timing_paths -path_delay max -group_path_count 2000 -sort_by_slack] {
  set slack [get_property $path slack]
  if {$slack > $margin || $shown >= 15} break
  set start [get_full_name [get_property $path startpoint]]
  set end   [get_full_name [get_property $path endpoint]]
  regsub -all {\[\d+\]} $start {[*]} start_group
  regsub -all {\[\d+\]} $end {[*]} end_group
  regsub {/[A-Z]+$} $end_group {} end_group
  regsub {/[A-Z]+$} $start_group {} start_group
  set key "$start_group -> $end_group"
  if {[dict exists $seen $key]} continue
  dict set seen $key 1

  # logic levels: cells passed between start and end
  set points [get_property $path points]
  set arrival [get_property [lindex $points end] arrival]
  set cells {}
  foreach point $points {
    set inst [get_full_name [get_cells -of_objects [get_property $point pin]]]
    if {$inst ni $cells} {
      lappend cells $inst
    }
  }
  set levels [expr {[llength $cells] - 2}]
  puts [format "slack %7.1f ps  arrival %7.1f ps  levels %3d  %s" \
    $slack $arrival $levels $key]
  incr shown
}
