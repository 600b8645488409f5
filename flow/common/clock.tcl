# ================================================================
# clock.tcl - SRAM clock pins and repair around the tree
# ================================================================

# Sourced twice, before and after clock_tree_synthesis.

if {![info exists ::bfc_sram_clocks]} {

  # ----------------------------------------------------------------
  # Before the tree
  # ----------------------------------------------------------------

  # The platform's clock wire estimate (51 ohm/um) is M1's. The tree runs on
  # M4 and M5, which have 19 to 20.
  set_wire_rc -clock -layer M5

  # The tree builder gives SRAMs a macro tree of their own, clocked far from
  # the flops. Their clock pins leave the net now and join the nearest
  # register leaf of the same net afterwards. The top holds its hardened
  # partitions' clock pins off the tree too, for a trunk of their own
  # (flow/bfc_top/trunk.tcl).
  set ::bfc_sram_clocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match fake* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
      lappend ::bfc_sram_clocks [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
  puts "Clock: [llength $::bfc_sram_clocks] SRAM clock pins held off the tree"

  # The tree builder balances a clock gate like a macro, by the latency of
  # its own subtree, so a gate that clocks hundreds of flops across a
  # column is clocked 300 to 450 ps before the flops that drive its enable,
  # and its enable path loses that much. A level that sets
  # ::bfc_gate_sinks splits each larger gate into copies with the same
  # inputs, one for each group of at most that many sinks, cut by location
  # and placed at the group's centre.
  proc bfc_sink_groups {sinks limit} {
    if {[llength $sinks] <= $limit} {
      return [list $sinks]
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$span_x >= $span_y ? 1 : 2}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [bfc_sink_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                   [bfc_sink_groups [lrange $sorted $half end] $limit]]
  }

  if {[info exists ::bfc_gate_sinks]} {
    set block [ord::get_db_block]
    set gates {}
    foreach inst [$block getInsts] {
      if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
      }
    }
    set copies 0
    foreach gate $gates {
      set gated [[$gate findITerm GCLK] getNet]
      if {$gated eq "NULL"} continue
      set sinks {}
      foreach iterm [$gated getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend sinks [list $iterm $x $y]
      }
      if {[llength $sinks] <= $::bfc_gate_sinks} continue
      set index 0
      foreach group [bfc_sink_groups $sinks $::bfc_gate_sinks] {
        set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]))}]
        if {$index == 0} {
          set copy $gate
        } else {
          set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_split$index"]
          foreach pin {CLK ENA SE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
          }
          set net [odb::dbNet_create $block "[$gated getName]_split$index"]
          $net setSigType CLOCK
          [$copy findITerm GCLK] connect $net
          foreach sink $group {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $net
          }
          incr copies
        }
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        incr index
      }
    }
    global_connect
    puts "Clock: $copies clock-gate copies added, at most $::bfc_gate_sinks sinks a gate"

    # The enables now drive the copies too.
    estimate_parasitics -placement
    repair_design
  }

} else {

  # ----------------------------------------------------------------
  # After the tree
  # ----------------------------------------------------------------

  set block [ord::get_db_block]

  # The net that a tree net descends from, through buffers and inverters
  proc bfc_tree_root {net roots} {
    for {set depth 0} {$depth < 80} {incr depth} {
      if {[dict exists $roots [$net getName]]} {
        return [$net getName]
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
        return ""
      }
      set input ""
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set input [$iterm getNet]
        }
      }
      if {$input eq ""} {
        return ""
      }
      set net $input
    }
    return ""
  }

  # Leaf nets of the tree that clock scan flops, by the net they descend
  # from, with their arrival
  estimate_parasitics -placement
  set roots {}
  foreach entry $::bfc_sram_clocks {
    dict set roots [lindex $entry 1] {}
  }
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      set clocks_flops 0
      foreach load [$net getITerms] {
        if {[[$load getMTerm] getName] eq "CLK" && [string match SDFH* [[[$load getInst] getMaster] getName]]} {
          set clocks_flops 1
          break
        }
      }
      if {!$clocks_flops} continue
      set root [bfc_tree_root $net $roots]
      if {$root eq ""} continue
      lassign [$inst getLocation] x y
      set time [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
      if {![string is double -strict $time]} {
        error "clock leaf [$inst getName] has no arrival ($time)"
      }
      dict lappend leaves $root [list $x $y $net $time]
    }
  }

  # Leaf for each SRAM clock pin
  # The tree builder delays some leaves by chains of buffers, and an SRAM
  # on the nearest leaf was clocked up to 350 ps after the flops that
  # write it at the top. A leaf chosen by arrival at 1 ps a micron of
  # distance put the top's output stages on a leaf whose wire to the pin
  # took 226 ps at the fast corner, since a long clock wire's delay grows
  # with the square of its length. Each SRAM clock pin now joins, of the
  # leaves of its own net within 30 um of the pin, the one whose arrival
  # is nearest the median leaf's; the reach doubles until a leaf is found.
  # Where the tree left the net unbuffered, the pin stays on the net.
  set median {}
  foreach name [dict keys $leaves] {
    set sorted [lsort -real [lmap leaf [dict get $leaves $name] {lindex $leaf 3}]]
    dict set median $name [lindex $sorted [expr {[llength $sorted] / 2}]]
  }
  set dbu [$block getDbUnitsPerMicron]
  foreach entry $::bfc_sram_clocks {
    lassign $entry iterm name
    lassign [$iterm getAvgXY] found x y
    set best [$block findNet $name]
    set reach 30.0
    set cost ""
    while {[dict exists $leaves $name] && $cost eq ""} {
      foreach leaf [dict get $leaves $name] {
        lassign $leaf leaf_x leaf_y net time
        set distance [expr {(abs($leaf_x - $x) + abs($leaf_y - $y)) / double($dbu)}]
        if {$distance > $reach} continue
        set c [expr {abs($time - [dict get $median $name])}]
        if {$cost eq "" || $c < $cost} {
          set cost $c
          set best $net
          set best_distance $distance
        }
      }
      set reach [expr {2 * $reach}]
    }
    $iterm connect $best
    if {$cost eq ""} {
      puts "Clock: [[$iterm getInst] getName] on [$best getName]"
    } else {
      puts [format "Clock: %s on %s, %.1f um away, %.1f ps from the median leaf" \
        [[$iterm getInst] getName] [$best getName] $best_distance $cost]
    }
  }

  # Chains cut again in tree order, each level's groups of ports as its
  # clock hook lists them
  source $::env(BFC_ROOT)/flow/common/scan.tcl
  foreach group $::bfc_chain_groups {
    lassign $group clock first count
    set flops [expr {$clock eq "" ? [bfc_scan_flops] : [bfc_domain_flops $clock]}]
    bfc_restitch_chains $flops $first $count
  }

  # Restitched chain nets are new and unbuffered. Left alone, 313 scan-in
  # pins of the partition ended over the slew limit (0.85 ns at worst).
  estimate_parasitics -placement
  repair_design

  # The platform bars every xp cell, the hold buffers HB1xp67 to HB4xp67
  # among them. Each gives several buffers' delay in one cell, so hold
  # repair may use them.
  unset_dont_use [get_lib_cells */HB*xp67*]

  # Port budgets count from the built tree's mean arrival, so the
  # constraints are read again before repair.
  set ::clock_tree_built 1
  read_sdc $::env(BFC_SDC)
  estimate_parasitics -placement
  if {![info exists ::bfc_repair_args]} {
    set ::bfc_repair_args {}
  }
  repair_timing_helper {*}$::bfc_repair_args
  detailed_placement
}
