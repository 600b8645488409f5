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
  # register leaf of the same net afterwards. Hardened partitions stay on
  # the tree, which balances them by their views' insertion delay.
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

} else {

  # ----------------------------------------------------------------
  # After the tree
  # ----------------------------------------------------------------

  set block [ord::get_db_block]

  # The net that a tree net descends from, through buffers and inverters
  proc bfc_tree_root {net roots} {
    for {set depth 0} {$depth < 40} {incr depth} {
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

  # Leaf nets of the tree that clock scan flops, by the net they descend from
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
      dict lappend leaves $root [list $x $y $net]
    }
  }

  # Each SRAM clock pin joins the nearest leaf of its own net, or the net
  # itself where the tree left it unbuffered.
  foreach entry $::bfc_sram_clocks {
    lassign $entry iterm name
    lassign [$iterm getAvgXY] found x y
    set best [$block findNet $name]
    set distance ""
    if {[dict exists $leaves $name]} {
      foreach leaf [dict get $leaves $name] {
        set d [expr {abs([lindex $leaf 0] - $x) + abs([lindex $leaf 1] - $y)}]
        if {$distance eq "" || $d < $distance} {
          set distance $d
          set best [lindex $leaf 2]
        }
      }
    }
    $iterm connect $best
  }

  # Port budgets count from the built tree's mean arrival, so the
  # constraints are read again before repair.
  set ::clock_tree_built 1
  read_sdc $::env(BFC_SDC)
  estimate_parasitics -placement
  repair_timing_helper
  detailed_placement
}
