# ================================================================
# measure_clock_arrival.tcl - clock arrival at partition port registers
# ================================================================

# Usage: the variables of flat_design.tcl, then
#   sta -no_init -exit scripts/measure_clock_arrival.tcl
# Exit code 1 on a miss, and on anything that cannot be measured.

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

# ----------------------------------------------------------------
# Limit
# ----------------------------------------------------------------

# 5% of the core period or 30 ps, whichever is larger
set period_ps [expr {[sta::time_ui_sta [get_property [get_clocks clk] period]] * 1e12}]
set limit_ps  [expr {max(0.05 * $period_ps, 30.0)}]

# ----------------------------------------------------------------
# Registers on the partitions' port paths
# ----------------------------------------------------------------

# Clock, reset and test pins are left out. The timer is asked for every
# endpoint through a partition's data pins, and the register at each end
# is filed under its partition or under the top.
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

# Mean of the early and late rising arrival at the register's clock pin, in ps
proc register_arrival {pin} {
  set clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"]
  if {[llength $clock_pin] != 1} {
    return ""
  }
  set early [get_property $clock_pin arrival_min_rise]
  set late  [get_property $clock_pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    return ""
  }
  return [list [get_full_name $clock_pin] [expr {([sta::time_ui_sta $early] + [sta::time_ui_sta $late]) * 0.5e12}]]
}

# Path ends are collected before any arrival is read, because reading one
# frees the paths that the search returned.
sta::worst_slack_cmd max
set ends {}
set top_ports {}
set gates {}
foreach instance $flat_partitions {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells $instance]] {
    set port [string range [get_full_name $pin] [string length $instance/] end]
    if {$port in {clk rst_n test_mode scan_en} || [string match scan_* $port]} continue
    lappend pins $pin
  }
  if {![llength $pins]} {
    puts "FAIL clock arrival $corner: $instance has no data pins"
    exit 1
  }
  foreach path [find_timing_paths -path_delay max -through $pins \
                  -group_path_count 1000000 -endpoint_path_count 1] {
    foreach end {startpoint endpoint} {
      set pin [get_property $path $end]
      if {[get_property $pin is_port]} {
        dict set top_ports [get_full_name $pin] 1
        continue
      }
      # A clock gate's enable is timed as a gating check, and the gate is
      # no sink of the tree.
      if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
        dict set gates [get_full_name $pin] 1
        continue
      }
      set side [owner $pin]
      if {$side eq "top"} {
        dict set ends $instance top [get_full_name $pin] $pin
      } elseif {$side eq $instance} {
        dict set ends $instance partition [get_full_name $pin] $pin
      }
    }
  }
}

set arrivals {}
set unclocked {}
dict for {instance groups} $ends {
  dict for {group pins} $groups {
    dict for {name pin} $pins {
      set found [register_arrival $pin]
      if {$found eq ""} {
        lappend unclocked $name
        continue
      }
      dict set arrivals $instance $group {*}$found
    }
  }
}
if {[llength $unclocked]} {
  puts "FAIL clock arrival $corner: [llength $unclocked] path ends without a clocked register [lrange [lsort -unique $unclocked] 0 4]"
  exit 1
}

# ----------------------------------------------------------------
# Means
# ----------------------------------------------------------------

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set everyone {}
foreach instance $flat_partitions {
  foreach group {top partition} {
    if {![dict exists $arrivals $instance $group]} {
      puts "FAIL clock arrival $corner: no $group register found on the ports of $instance"
      exit 1
    }
  }
  set top_times  [dict values [dict get $arrivals $instance top]]
  set part_times [dict values [dict get $arrivals $instance partition]]
  set difference [expr {[mean $top_times] - [mean $part_times]}]
  check "clock arrival $corner $instance" [expr {abs($difference) <= $limit_ps}] \
    [format "top's %d registers at %.1f ps, partition's %d port registers at %.1f ps, difference %.1f ps, limit %.1f ps" \
      [llength $top_times] [mean $top_times] [llength $part_times] [mean $part_times] $difference $limit_ps]
  set everyone [dict merge $everyone [dict get $arrivals $instance top] [dict get $arrivals $instance partition]]
}

if {[dict size $gates]} {
  puts "NOTE [dict size $gates] clock gate enables on port paths left out [lrange [dict keys $gates] 0 4]"
}
if {[dict size $top_ports]} {
  puts "NOTE [dict size $top_ports] top-level ports reach partition pins without a register [lrange [dict keys $top_ports] 0 4]"
}

# Every one of these registers against their common mean
set common [mean [dict values $everyone]]
set worst_pin ""
set worst 0.0
dict for {pin time} $everyone {
  if {$worst_pin eq "" || abs($time - $common) > abs($worst)} {
    set worst_pin $pin
    set worst [expr {$time - $common}]
  }
}
check "clock arrival $corner spread" [expr {abs($worst) <= $limit_ps}] \
  [format "%d registers, mean %.1f ps, farthest %s at %+.1f ps, limit %.1f ps" \
    [dict size $everyone] $common $worst_pin $worst $limit_ps]

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
