# ================================================================
# flat_timing.tcl - flat timing across the partition edges
# ================================================================

# Usage: FLAT_CORNER=slow|fast FLAT_TOP_NETLIST=... FLAT_PART_NETLIST=...
#   FLAT_TOP_SPEF=... FLAT_PART_SPEF=... FLAT_SDC=... [FLAT_REPORT=<file>]
#   sta -no_init -exit scripts/flat_timing.tcl
# Exit code 1 on negative slack, and on anything that cannot be measured.

source [file join [file dirname [info script]] flat_design.tcl]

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

# Path slacks come in the libraries' unit, whole-design figures in seconds.
proc ps {time} {
  return [format "%.1f ps" [expr {[sta::time_ui_sta $time] * 1e12}]]
}
proc ps_of_seconds {time} {
  return [format "%.1f ps" [expr {$time * 1e12}]]
}

# ----------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------

# Every loaded net of both levels must carry extracted parasitics. A
# driver without loads (an unused output) needs none.
sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} \
        $annotation -> unannotated listed partial]} {
  puts "FAIL parasitics $corner: report_parasitic_annotation not understood"
  puts $annotation
  exit 1
}
set missing {}
set unloaded 0
foreach name [split [string trim $listed] "\n"] {
  set name [string trim $name]
  set pin [sta::find_pin $name]
  if {$pin ne "NULL"} {
    set net [get_nets -of_objects $pin]
    set loads [concat [get_pins -of_objects $net -filter "direction == input"] [get_ports -of_objects $net]]
    if {![llength $loads]} {
      incr unloaded
      continue
    }
  }
  lappend missing $name
}
check "parasitics $corner" [expr {[llength $missing] == 0 && $partial == 0}] \
  "[llength $missing] loaded nets unannotated [lrange $missing 0 4], $partial partly annotated, $unloaded unloaded drivers without parasitics, limit none"

# ----------------------------------------------------------------
# Whole design
# ----------------------------------------------------------------

set setup_slack [sta::worst_slack_cmd max]
set hold_slack  [sta::worst_slack_cmd min]
if {$setup_slack eq "" || $hold_slack eq "" || abs($setup_slack) > 1 || abs($hold_slack) > 1} {
  puts "FAIL flat $corner: no constrained path found"
  exit 1
}
check "setup $corner" [expr {$setup_slack >= 0}] \
  "worst slack [ps_of_seconds $setup_slack], TNS [ps_of_seconds [sta::total_negative_slack_cmd max]], limit 0 ps"
check "hold $corner" [expr {$hold_slack >= 0}] \
  "worst slack [ps_of_seconds $hold_slack], TNS [ps_of_seconds [sta::total_negative_slack_cmd min]], limit 0 ps"

# ----------------------------------------------------------------
# Paths across a partition edge
# ----------------------------------------------------------------

# A path crosses when its start and end lie in different partitions or
# one of them in the top. Paths are found through the partitions' pins
# and sorted by slack, so the first of each kind is its worst.
proc owner {pin} {
  global flat_partitions
  set name [get_full_name $pin]
  foreach instance $flat_partitions {
    if {[string first "$instance/" $name] == 0} {
      return $instance
    }
  }
  return top
}

set edge_pins [get_pins -of_objects [get_cells $flat_partitions] -filter "direction != internal"]
set report_file [expr {[info exists ::env(FLAT_REPORT)] ? $::env(FLAT_REPORT) : ""}]
if {$report_file ne ""} {
  file mkdir [file dirname $report_file]
  close [open $report_file w]
}

# Paths are read out before anything else is timed, because a new search
# frees the ones returned. Pins stay valid.
foreach {delay check_name} {max setup min hold} {
  set paths [find_timing_paths -path_delay $delay -through $edge_pins \
               -group_path_count 20000 -endpoint_path_count 1 -sort_by_slack]
  set searched [llength $paths]
  set worst {}
  set negative {into 0 out 0 between 0}
  foreach path $paths {
    set start_pin [get_property $path startpoint]
    set end_pin   [get_property $path endpoint]
    set start [owner $start_pin]
    set end   [owner $end_pin]
    if {$start eq $end} continue
    if {$start eq "top"} {
      set kind into
    } elseif {$end eq "top"} {
      set kind out
    } else {
      set kind between
    }
    set slack [get_property $path slack]
    if {$slack < 0} {
      dict incr negative $kind
    }
    if {![dict exists $worst $kind]} {
      dict set worst $kind [list $slack $start_pin $end_pin]
    }
  }
  unset paths

  if {![dict size $worst]} {
    puts "FAIL $check_name $corner: no path across a partition edge found"
    exit 1
  }
  foreach {kind label} {into "top to partition" out "partition to top" between "partition to partition"} {
    if {![dict exists $worst $kind]} {
      if {$kind ne "between"} {
        puts "FAIL $check_name $corner $label: no such path found"
        incr failed
      }
      continue
    }
    lassign [dict get $worst $kind] slack start_pin end_pin
    check "$check_name $corner $label" [expr {$slack >= 0}] \
      "worst slack [ps $slack] from [get_full_name $start_pin] to [get_full_name $end_pin],\
 [dict get $negative $kind] of $searched endpoints searched below 0, limit 0 ps"
    if {$report_file ne ""} {
      report_checks -path_delay $delay -from [get_cells -of_objects $start_pin] -to $end_pin \
        -format full_clock_expanded >> $report_file
    }
  }
}

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
