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

# Times print in ps whatever unit the libraries set
proc ps {time} {
  return [format "%.1f ps" [expr {[sta::time_ui_sta $time] * 1e12}]]
}

# ----------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------

# Every driven net of both levels must carry extracted parasitics.
set annotation [sta::with_output_to_variable report_parasitic_annotation]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  puts "FAIL parasitics $corner: report_parasitic_annotation not understood"
  puts $annotation
  exit 1
}
check "parasitics $corner" [expr {$unannotated == 0 && $partial == 0}] \
  "$unannotated unannotated and $partial partly annotated drivers, limit none"

# ----------------------------------------------------------------
# Whole design
# ----------------------------------------------------------------

set setup_slack [worst_slack -max]
set hold_slack  [worst_slack -min]
if {$setup_slack eq "" || $hold_slack eq "" || abs($setup_slack) > 1e6 || abs($hold_slack) > 1e6} {
  puts "FAIL flat $corner: no constrained path found"
  exit 1
}
check "setup $corner" [expr {$setup_slack >= 0}] \
  "worst slack [ps $setup_slack], TNS [ps [total_negative_slack -max]], limit 0 ps"
check "hold $corner" [expr {$hold_slack >= 0}] \
  "worst slack [ps $hold_slack], TNS [ps [total_negative_slack -min]], limit 0 ps"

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
  set report [open $report_file w]
}

foreach {delay check_name} {max setup min hold} {
  set paths [find_timing_paths -path_delay $delay -through $edge_pins \
               -group_path_count 20000 -endpoint_path_count 1 -sort_by_slack]
  set worst {}
  set negative {into 0 out 0 between 0}
  foreach path $paths {
    set start [owner [get_property $path startpoint]]
    set end   [owner [get_property $path endpoint]]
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
      dict set worst $kind $path
      if {$report_file ne ""} {
        puts $report "# $check_name $corner, worst path $kind a partition"
        puts $report [sta::with_output_to_variable report_path_end $path]
      }
    }
  }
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
    set path [dict get $worst $kind]
    set slack [get_property $path slack]
    check "$check_name $corner $label" [expr {$slack >= 0}] \
      "worst slack [ps $slack] from [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]],\
 [dict get $negative $kind] of [llength $paths] endpoints searched below 0, limit 0 ps"
  }
}
if {$report_file ne ""} {
  close $report
}

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
