# ================================================================
# trunk.tcl - core clock trunk, column taps and their balance
# ================================================================

# clk enters at the middle of the south edge. Its trunk runs along the band
# under the south partitions and up the vertical channel to the channels'
# crossing, where it splits three ways: an H with two equal branches to the
# four partition clock pins, and one branch along the horizontal channel to
# each column. In each column a binary tree of buffered legs, equal at each
# level, spreads up and down to eight taps, and every register and gate
# copy of the top joins its column's nearest tap. The tree builder then
# builds only below the taps and the gates' outputs.
#
# Left to the tree builder, the gate copies went on one macro tree across
# the die, with leaves on up to 267 um of unbuffered wire (1 ns of slew),
# and its latency balance then delayed every register to the slowest copy
# (runs/top-clock-spine.rst). After the tree, the top's registers are now
# balanced to the partitions' port registers, their clock pins' arrival
# plus the partition's insertion delay, by delay buffers placed as high in
# the tree as they fit.

set ::bfc_trunk_cell BUFx12f_ASAP7_75t_L
set ::bfc_delay_cell BUFx4f_ASAP7_75t_L
# Most wire between two trunk buffers, in um
set ::bfc_trunk_step 80.0
# Levels of the tree of taps in each column
set ::bfc_column_depth 3

proc bfc_hold_partition_clocks {} {
  set ::bfc_part_clocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "bfc_part"} continue
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "partition [$inst getName] has no clock net"
    }
    lappend ::bfc_part_clocks [list $iterm [$net getName]]
    $iterm disconnect
  }
  if {[llength $::bfc_part_clocks] != 4} {
    error "expected four partition clock pins, found [llength $::bfc_part_clocks]"
  }
  puts "Trunk: 4 partition clock pins held off the tree"
}

# The partitions' insertion delay at the slow corner: the mean clock
# arrival at the partition's port registers, which the slow view's session
# writes beside the view (scripts/write_abstract.tcl). The middle of the
# view's clock-tree-path arcs served before, but those span every register
# of the partition, and the view was then timed without its SPEF read back
# (223.5 ps where sign-off sees 375 ps), so the partitions came out 103 to
# 121 ps late against the top's flops (runs/top-seventh-pass.rst).
proc bfc_partition_latency {} {
  set file $::env(BFC_PART_VIEWS)/bfc_part_slow.latency
  if {![file exists $file]} {
    error "no partition insertion delay in $file"
  }
  set in [open $file]
  set text [string trim [read $in]]
  close $in
  if {![string is double -strict $text] || $text <= 0} {
    error "unparsed insertion delay '$text' in $file"
  }
  puts [format "Trunk: partition port registers clocked at %.1f ps in the slow view's session" $text]
  return $text
}

proc bfc_arrival {pin_name} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "no pin $pin_name"
  }
  set time [get_property $pin arrival_max_rise]
  if {![string is double -strict $time]} {
    error "$pin_name has no arrival ($time)"
  }
  return $time
}

proc bfc_median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# A buffer of the trunk, at x y in um, from net input to a new net
proc bfc_trunk_buffer {name cell input x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "no cell $cell"
  }
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_out"]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $net
}

# Buffers along a path of points from net input, one at the first point
# and then one at most every ::bfc_trunk_step um; returns the last net.
# A leg that starts at its driver's own buffer leaves out the first one.
proc bfc_trunk_path {prefix input points {first 1}} {
  set net $input
  if {$first} {
    set net [bfc_trunk_buffer ${prefix}_0 $::bfc_trunk_cell $input {*}[lindex $points 0]]
  }
  set index 1
  set run 0.0
  lassign [lindex $points 0] px py
  foreach point [lrange $points 1 end] {
    lassign $point x y
    set length [expr {abs($x - $px) + abs($y - $py)}]
    set pieces [expr {int(ceil($length / $::bfc_trunk_step))}]
    for {set i 1} {$i <= $pieces} {incr i} {
      set f [expr {double($i) / $pieces}]
      set bx [expr {$px + $f * ($x - $px)}]
      set by [expr {$py + $f * ($y - $py)}]
      set net [bfc_trunk_buffer ${prefix}_$index $::bfc_trunk_cell $net $bx $by]
      incr index
    }
    set px $x
    set py $y
  }
  return $net
}

# Chain of delay buffers between a net and the loads it has now
proc bfc_delay_chain {prefix net count x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  for {set i 0} {$i < $count} {incr i} {
    # The first buffer ends up driving the loads, and keeps their slew.
    set master [[ord::get_db] findMaster [expr {$i == 0 ? $::bfc_trunk_cell : $::bfc_delay_cell}]]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set name ${prefix}_[llength [$block getInsts]]
    set inst [odb::dbInst_create $block $master $name]
    set out [odb::dbNet_create $block "${name}_out"]
    $out setSigType CLOCK
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $out
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $out
    $inst setLocation [expr {round($x * $dbu)}] [expr {round(($y + 0.27 * $i) * $dbu)}]
    $inst setPlacementStatus PLACED
  }
}

# Sinks on a clock net, with their locations in um
proc bfc_net_sinks {net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $iterm [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  return $sinks
}

# A column's taps: a binary tree of buffered paths along x, from the point
# where net arrives at y_from down to 2^depth taps at the middles of equal
# spans of y0 to y1. Each level's two paths are equally long. Returns
# {net y} of every tap.
proc bfc_column_tree {prefix net x y_from y0 y1 depth} {
  if {$depth == 0} {
    return [list [list $net $y_from]]
  }
  set taps {}
  set middle [expr {($y0 + $y1) / 2.0}]
  foreach half {0 1} a [list $y0 $middle] b [list $middle $y1] {
    set y [expr {($a + $b) / 2.0}]
    set leg [bfc_trunk_path ${prefix}$half $net [list [list $x $y_from] [list $x $y]] 0]
    lappend taps {*}[bfc_column_tree ${prefix}$half $leg $x $y $a $b [expr {$depth - 1}]]
  }
  return $taps
}

# A tap that no sink joined goes, with the legs that led only to it.
proc bfc_prune_tap {net} {
  set block [ord::get_db_block]
  while {1} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      return
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

proc bfc_build_spine {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bterm [$block findBTerm clk]
  set root [$bterm getNet]
  lassign [$bterm getFirstPinLocation] found rx ry
  if {!$found} {
    error "the clk port has no pin"
  }
  set rx [expr {$rx / double($dbu)}]
  set ry [expr {$ry / double($dbu)}]

  # The top's own sinks leave the port's net
  set sinks [bfc_net_sinks $root]
  if {[llength $sinks] < 100} {
    error "the clk port drives only [llength $sinks] sinks"
  }
  foreach sink $sinks {
    [lindex $sink 0] disconnect
  }

  # Partition pins, a west pair and an east pair across the channel
  set pins {}
  set parts {}
  foreach entry $::bfc_part_clocks {
    lassign $entry iterm name
    lassign [$iterm getAvgXY] found x y
    lappend pins [list $iterm [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    lappend parts [[$iterm getInst] getBBox]
  }
  set pins [lsort -real -index 1 $pins]
  set west [lrange $pins 0 1]
  set east [lrange $pins 2 3]
  set wx [expr {([lindex $west 0 1] + [lindex $west 1 1]) / 2.0}]
  set ex [expr {([lindex $east 0 1] + [lindex $east 1 1]) / 2.0}]
  set cy [expr {([lindex $pins 0 2] + [lindex $pins 1 2] + [lindex $pins 2 2] + [lindex $pins 3 2]) / 4.0}]
  # The vertical channel lies between the west partitions' east edge and
  # the east partitions' west edge.
  set xs_max {}
  set xs_min {}
  foreach box $parts {
    lappend xs_max [expr {[$box xMax] / double($dbu)}]
    lappend xs_min [expr {[$box xMin] / double($dbu)}]
  }
  set channel_x [expr {([tcl::mathfunc::min {*}$xs_max] + [tcl::mathfunc::max {*}$xs_min]) / 2.0}]
  set mx [expr {($wx + $ex) / 2.0}]
  puts [format "Trunk: port (%.1f, %.1f), channel x %.1f, channel y %.1f, branch x %.1f, pairs at x %.1f and %.1f" \
          $rx $ry $channel_x $cy $mx $wx $ex]

  # Shared trunk: along the band under the south partitions and up the
  # vertical channel to the channels' crossing
  set band_y [expr {$ry + 2.0}]
  set crossing [bfc_trunk_path bfc_trunk $root [list [list $rx $band_y] [list $channel_x $band_y] \
                                                [list $channel_x $cy]]]

  # Partition branch, then two equal branches to the pairs
  set net [bfc_trunk_path bfc_trunk_part $crossing [list [list $channel_x [expr {$cy + 1.0}]] [list $mx $cy]]]
  set ::bfc_part_net [$net getName]
  foreach side {west east} x [list $wx $ex] pair [list $west $east] {
    set start [expr {$x < $mx ? $mx - 1.0 : $mx + 1.0}]
    set leaf [bfc_trunk_path bfc_trunk_$side $net [list [list $start $cy] [list $x $cy]]]
    foreach pin $pair {
      [lindex $pin 0] connect $leaf
    }
  }

  # Column branches along the horizontal channel, then a tree of taps up
  # and down each column. Each sink joins its column's nearest tap.
  set ::bfc_tap_nets {}
  set ::bfc_column_nets {}
  foreach side {west east} {
    set own {}
    foreach sink $sinks {
      if {([lindex $sink 1] < $channel_x) == ($side eq "west")} {
        lappend own $sink
      }
    }
    if {[llength $own] == 0} {
      error "no clk sinks in the $side column"
    }
    set xs [lsort -real [lmap sink $own {lindex $sink 1}]]
    set ys [lsort -real [lmap sink $own {lindex $sink 2}]]
    set column_x [lindex $xs [expr {[llength $xs] / 2}]]
    set y0 [lindex $ys 0]
    set y1 [lindex $ys end]
    set start [expr {$side eq "west" ? $channel_x - 1.0 : $channel_x + 1.0}]
    set arrive [bfc_trunk_path bfc_spine_$side $crossing [list [list $start $cy] [list $column_x $cy]]]
    lappend ::bfc_column_nets [$arrive getName]
    set taps [bfc_column_tree bfc_tap_$side $arrive $column_x $cy $y0 $y1 $::bfc_column_depth]
    set counts {}
    foreach sink $own {
      set best ""
      foreach tap $taps {
        set distance [expr {abs([lindex $tap 1] - [lindex $sink 2])}]
        if {$best eq "" || $distance < $best_distance} {
          set best [lindex $tap 0]
          set best_distance $distance
        }
      }
      [lindex $sink 0] connect $best
      dict incr counts [$best getName]
    }
    foreach tap $taps {
      if {[dict exists $counts [[lindex $tap 0] getName]]} {
        lappend ::bfc_tap_nets [[lindex $tap 0] getName]
      } else {
        bfc_prune_tap [lindex $tap 0]
      }
    }
    puts [format "Trunk: %s column at x %.1f, y %.1f to %.1f, %d taps, sinks a tap %s" $side $column_x $y0 $y1 \
            [llength $taps] [join [dict values $counts] " "]]
  }
}

# The nets of a clock tree below net, through buffers, inverters and clock
# gates, as a dict of each net's child nets and of its registers' clock pins
proc bfc_tree_walk {net children_var flops_var} {
  upvar $children_var children
  upvar $flops_var flops
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    set name [$current getName]
    if {[dict exists $children $name]} continue
    dict set children $name {}
    dict set flops $name {}
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      set next ""
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} {
            set next [$out getNet]
          }
        }
      } elseif {[string match ICG* $master] && $pin eq "CLK"} {
        set next [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {^(SDF|DFF)} $master] && $pin eq "CLK"} {
        dict lappend flops $name "[$inst getName]/CLK"
      }
      if {$next ne "" && $next ne "NULL"} {
        dict lappend children $name [$next getName]
        lappend queue $next
      }
    }
  }
}

# Latest register arrival below each net, in ps
proc bfc_latest_below {name children arrivals latest_var} {
  upvar $latest_var latest
  set value -1e9
  foreach pin [dict get $arrivals $name] {
    set value [expr {max($value, $pin)}]
  }
  foreach child [dict get $children $name] {
    set value [expr {max($value, [bfc_latest_below $child $children $arrivals latest])}]
  }
  dict set latest $name $value
  return $value
}

# Delay chains from the top down: each net whose registers all arrive at
# least one delay step before the target gets as many delay buffers as fit,
# as high in the tree as possible.
proc bfc_fill_delays {name children latest target step added_var count_var} {
  upvar $added_var added
  upvar $count_var count
  set room [expr {$target - [dict get $latest $name] - $added}]
  if {$room >= $step} {
    set buffers [expr {int($room / $step)}]
    set net [[ord::get_db_block] findNet $name]
    set x ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
      }
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    bfc_delay_chain bfc_clk_balance $net $buffers [expr {$x / double($dbu) + 1.0}] [expr {$y / double($dbu)}]
    set added [expr {$added + $buffers * $step}]
    incr count $buffers
  }
  foreach child [dict get $children $name] {
    set below $added
    bfc_fill_delays $child $children $latest $target $step below count
  }
}

# The tree below the column branches as it is timed now: each net's
# children and registers' arrivals, and the latest register below each
# net. Returns every register's arrival, sorted.
proc bfc_tree_state {children_var arrivals_var latest_var} {
  upvar $children_var children
  upvar $arrivals_var arrivals
  upvar $latest_var latest
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set children {}
  set flops {}
  foreach name $::bfc_column_nets {
    bfc_tree_walk [$block findNet $name] children flops
  }
  set arrivals {}
  set all {}
  dict for {name pins} $flops {
    set times [lmap pin $pins {bfc_arrival $pin}]
    dict set arrivals $name $times
    lappend all {*}$times
  }
  set latest {}
  foreach name $::bfc_column_nets {
    bfc_latest_below $name $children $arrivals latest
  }
  return [lsort -real $all]
}

# Balance the top's own registers below the column branches to a target
# arrival in two rounds, the first with a step longer than a delay
# buffer's, so that it never overshoots.
proc bfc_balance_columns {target} {
  foreach round {1 2} {
    set all [bfc_tree_state children arrivals latest]
    set count 0
    foreach name $::bfc_column_nets {
      set added 0.0
      bfc_fill_delays $name $children $latest $target [expr {$round == 1 ? 22.0 : 18.0}] added count
    }
    puts [format "Trunk: balance round %d, %d registers from %.1f to %.1f ps (median %.1f), target %.1f ps, %d delay buffers" \
            $round [llength $all] [lindex $all 0] [lindex $all end] [lindex $all [expr {[llength $all] / 2}]] $target $count]
  }
}

# Arrival at the output of a net's driver, and the driver
proc bfc_net_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list [bfc_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] [$iterm getInst]]
    }
  }
  error "net [$net getName] has no driver"
}

# Gates whose registers come late, as nested gates do, take their clock
# from a net higher up the tree: of the nets above the gate up to its
# column's branch (never above another gate), within ::bfc_advance_reach um
# of it, the one that brings its latest register nearest the target, at
# most ::bfc_advance_loads gates a net.
set ::bfc_advance_reach 50.0
set ::bfc_advance_loads 8
proc bfc_advance_gates {target} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  bfc_tree_state children arrivals latest
  set parent {}
  dict for {name list} $children {
    foreach child $list {
      dict set parent $child $name
    }
  }
  set moved 0
  set loads {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    set clock [$inst findITerm CLK]
    if {$gated eq "NULL" || [$clock getNet] eq "NULL"} continue
    set name [$gated getName]
    if {![dict exists $latest $name]} continue
    set late [expr {[dict get $latest $name] - $target}]
    if {$late < 10.0} continue
    set now [bfc_arrival "[$inst getName]/CLK"]
    lassign [$inst getLocation] gx gy
    set best ""
    set best_error $late
    set up [[$clock getNet] getName]
    while {[dict exists $parent $up]} {
      set up [dict get $parent $up]
      set net [$block findNet $up]
      lassign [bfc_net_arrival $net] time driver
      if {[string match ICG* [[$driver getMaster] getName]]} break
      lassign [$driver getLocation] dx dy
      set distance [expr {(abs($dx - $gx) + abs($dy - $gy)) / double($dbu)}]
      if {$distance > $::bfc_advance_reach} continue
      if {[dict exists $loads $up] && [dict get $loads $up] >= $::bfc_advance_loads} continue
      set error [expr {abs($late - ($now - $time))}]
      if {$error < $best_error} {
        set best_error $error
        set best $net
        set best_time $time
      }
    }
    if {$best eq ""} continue
    $clock disconnect
    $clock connect $best
    dict incr loads [$best getName]
    incr moved
    puts [format "Trunk: %s %.1f ps late, clocked from %s, %.1f ps earlier" [$inst getName] $late [$best getName] [expr {$now - $best_time}]]
  }
  puts [format "Trunk: %d gates clocked higher up, target %.1f ps" $moved $target]
}

# The partitions against the top's registers: the early side is delayed
# at its branch.
proc bfc_balance_partitions {} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set latency [bfc_partition_latency]
  set children {}
  set flops {}
  foreach name $::bfc_column_nets {
    bfc_tree_walk [$block findNet $name] children flops
  }
  set sample {}
  set index 0
  dict for {name pins} $flops {
    foreach pin $pins {
      if {[incr index] % 4 == 0} {
        lappend sample $pin
      }
    }
  }
  set part_pins {}
  foreach entry $::bfc_part_clocks {
    lappend part_pins "[[[lindex $entry 0] getInst] getName]/clk"
  }
  set rounds 0
  set added 0
  set step ""
  while {$rounds < 6} {
    estimate_parasitics -placement
    set top_now [bfc_median [lmap pin $sample {bfc_arrival $pin}]]
    set part_now [bfc_median [lmap pin $part_pins {bfc_arrival $pin}]]
    set difference [expr {$part_now + $latency - $top_now}]
    puts [format "Trunk: %d delay buffers, top flops %.1f ps (median of %d), partition pins %.1f ps, insertion %.1f ps, difference %.1f ps" \
            $added $top_now [llength $sample] $part_now $latency $difference]
    if {$rounds == 0} {
      set sign [expr {$difference > 0 ? 1 : -1}]
      if {abs($difference) < 10.0} break
    } elseif {$step eq ""} {
      set step [expr {abs($difference - $last)}]
      if {$step < 1.0} {
        error "a delay buffer changed the difference by only $step ps"
      }
    }
    if {$difference * $sign < 0 || ($step ne "" && abs($difference) < 0.6 * $step)} break
    set count [expr {$step eq "" ? 1 : max(1, int(round(abs($difference) / $step)))}]
    set nets [expr {$sign < 0 ? [list $::bfc_part_net] : $::bfc_column_nets}]
    foreach name $nets {
      set net [$block findNet $name]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lassign [[$iterm getInst] getLocation] x y
        }
      }
      set dbu [$block getDbUnitsPerMicron]
      bfc_delay_chain bfc_clk_delay $net $count [expr {$x / double($dbu) + 1.0}] [expr {$y / double($dbu) + 0.27}]
    }
    incr added $count
    set last $difference
    incr rounds
  }
  set ::bfc_trunk_report [list $top_now $part_now $latency $difference $added]
}

# Target arrival of the top's registers: the partitions' port registers,
# their clock pins' arrival plus the partition's insertion delay
proc bfc_partition_target {} {
  estimate_parasitics -placement
  set latency [bfc_partition_latency]
  set part_pins {}
  foreach entry $::bfc_part_clocks {
    lappend part_pins "[[[lindex $entry 0] getInst] getName]/clk"
  }
  set arrival [bfc_median [lmap pin $part_pins {bfc_arrival $pin}]]
  set target [expr {$arrival + $latency}]
  puts [format "Trunk: partition pins %.1f ps, insertion %.1f ps, target %.1f ps" $arrival $latency $target]
  return $target
}

