# ================================================================
# trunk.tcl - the core clock's trunk to the partitions
# ================================================================

# The plan's core clock enters at the middle of the south edge and is
# balanced against each partition's insertion delay, so that the top's
# port registers and the partitions' registers see the same mean arrival.
# Left on the tree builder's net, the four partition clock pins went on a
# macro tree together with the clock gates, reached about 550 ps, and the
# register tree was delayed by about 590 ps through 441 delay buffers
# (runs/top-clock-gates.rst). Here the partitions' pins leave the net
# before the tree, the tree builder clocks only the top's own registers,
# and afterwards a trunk of its own runs from the clock port up the
# vertical channel and along the horizontal one, an H whose two branches
# are equal, to a buffer between each pair of partition pins. The side
# that arrives first is then delayed once at its root by a chain of
# buffers beside the port.
#
#   bfc_hold_partition_clocks   before the tree
#   bfc_build_trunk             after the tree, before repair

set ::bfc_trunk_cell BUFx12f_ASAP7_75t_L
set ::bfc_delay_cell BUFx4f_ASAP7_75t_L
# Most wire between two trunk buffers, in um
set ::bfc_trunk_step 80.0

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

# Clock pins of the flops below a net, through buffers, inverters and
# clock gates
proc bfc_tree_sinks {net} {
  set sinks {}
  set queue [list $net]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      } elseif {[string match ICG* $master] && $pin eq "CLK"} {
        set gclk [[$inst findITerm GCLK] getNet]
        if {$gclk ne "NULL"} {
          lappend queue $gclk
        }
      } elseif {[regexp {^(SDF|DFF)} $master] && $pin eq "CLK"} {
        lappend sinks "[$inst getName]/CLK"
      }
    }
  }
  return $sinks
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
# and then one at most every ::bfc_trunk_step um; returns the last net
proc bfc_trunk_path {prefix input points} {
  set net [bfc_trunk_buffer ${prefix}_0 $::bfc_trunk_cell $input {*}[lindex $points 0]]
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
  set master [[ord::get_db] findMaster $::bfc_delay_cell]
  for {set i 0} {$i < $count} {incr i} {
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

proc bfc_build_trunk {} {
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

  # Register side: every load that the tree builder left on the port's net
  set register_net [odb::dbNet_create $block bfc_clk_regs_root]
  $register_net setSigType CLOCK
  set moved 0
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} continue
    $iterm disconnect
    $iterm connect $register_net
    incr moved
  }
  if {$moved == 0} {
    error "the clk port drives no tree"
  }
  set master [[ord::get_db] findMaster $::bfc_trunk_cell]
  set head [odb::dbInst_create $block $master bfc_clk_regs_root_buf]
  [$head findITerm A] connect $root
  [$head findITerm Y] connect $register_net
  $head setLocation [expr {round(($rx - 2.0) * $dbu)}] [expr {round(($ry + 1.5) * $dbu)}]
  $head setPlacementStatus PLACED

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

  # Port to the branch point: along the band under the south partitions,
  # up the vertical channel, along the horizontal one
  set band_y [expr {$ry + 2.0}]
  set net [bfc_trunk_path bfc_trunk $root [list [list $rx $band_y] [list $channel_x $band_y] \
                                           [list $channel_x $cy] [list $mx $cy]]]
  # Two equal branches
  foreach side {west east} x [list $wx $ex] pair [list $west $east] {
    set start [expr {$x < $mx ? $mx - 1.0 : $mx + 1.0}]
    set leaf [bfc_trunk_path bfc_trunk_$side $net [list [list $start $cy] [list $x $cy]]]
    foreach pin $pair {
      [lindex $pin 0] connect $leaf
    }
  }

  # Balance: the partitions' registers against the top's
  estimate_parasitics -placement
  set latency [bfc_partition_latency]
  set sinks [bfc_tree_sinks $register_net]
  if {[llength $sinks] < 1000} {
    error "only [llength $sinks] flops found below the register tree"
  }
  # Every fourth sink is enough for the median
  set sample {}
  for {set i 0} {$i < [llength $sinks]} {incr i 4} {
    lappend sample [lindex $sinks $i]
  }
  set top_arrival [bfc_median [lmap pin $sample {bfc_arrival $pin}]]
  set part_pins [lmap pin $pins {set name "[[[lindex $pin 0] getInst] getName]/clk"}]
  set part_arrival [bfc_median [lmap pin $part_pins {bfc_arrival $pin}]]
  set difference [expr {$part_arrival + $latency - $top_arrival}]
  puts [format "Trunk: top flops %.1f ps (median of %d), partition pins %.1f ps, insertion %.1f ps, difference %.1f ps" \
          $top_arrival [llength $sample] $part_arrival $latency $difference]

  # One delay buffer's worth, measured, then the rest at once
  set early_net [expr {$difference > 0 ? $register_net : [$block findNet bfc_trunk_0_out]}]
  set rounds 0
  set added 0
  set step ""
  set sign [expr {$difference > 0 ? 1 : -1}]
  set top_now $top_arrival
  set part_now $part_arrival
  while {$rounds < 6} {
    set remaining [expr {abs($difference)}]
    if {$step ne "" && ($remaining < 0.6 * $step || $difference * $sign < 0)} break
    set count [expr {$step eq "" ? 1 : max(1, int(round($remaining / $step)))}]
    bfc_delay_chain bfc_clk_delay $early_net $count [expr {$rx - 4.0}] [expr {$ry + 3.0}]
    incr added $count
    estimate_parasitics -placement
    set top_now [bfc_median [lmap pin $sample {bfc_arrival $pin}]]
    set part_now [bfc_median [lmap pin $part_pins {bfc_arrival $pin}]]
    set now [expr {$part_now + $latency - $top_now}]
    if {$step eq ""} {
      set step [expr {abs($now - $difference)}]
      if {$step < 1.0} {
        error "a delay buffer changed the difference by only $step ps"
      }
    }
    set difference $now
    puts [format "Trunk: %d delay buffers, top flops %.1f ps, partition pins %.1f ps, difference %.1f ps" \
            $added $top_now $part_now $difference]
    incr rounds
  }
  set ::bfc_trunk_report [list $top_now $part_now $latency $difference $added]
}
