# ================================================================
# clock.tcl - clock tree of the lane partition
# ================================================================

# Sourced twice, before and after clock_tree_synthesis.

if {![info exists ::bfc_sram_clocks]} {

  # ----------------------------------------------------------------
  # Before the tree
  # ----------------------------------------------------------------

  # The platform's clock wire estimate (51 ohm/um) is M1's. The tree runs on
  # M4 and M5, which have 19 to 20.
  set_wire_rc -clock -layer M5

  # The tree builder gives the SRAMs a macro tree of their own, clocked far
  # from the flops. Their clock pins leave the net now and join the nearest
  # register leaf afterwards.
  set ::bfc_sram_clocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
      lappend ::bfc_sram_clocks $iterm
      $iterm disconnect
    }
  }
  puts "Clock: [llength $::bfc_sram_clocks] SRAM clock pins held off the tree"

} else {

  # ----------------------------------------------------------------
  # After the tree
  # ----------------------------------------------------------------

  # Each SRAM clock pin joins the leaf net of the nearest tree buffer that
  # clocks flops.
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {[[$load getMTerm] getName] eq "CLK" && [string match SDFH* [[[$load getInst] getMaster] getName]]} {
          lassign [$inst getLocation] x y
          lappend leaves [list $x $y [$iterm getNet]]
          break
        }
      }
    }
  }
  foreach iterm $::bfc_sram_clocks {
    lassign [$iterm getAvgXY] found x y
    set best ""
    set distance ""
    foreach leaf $leaves {
      set d [expr {abs([lindex $leaf 0] - $x) + abs([lindex $leaf 1] - $y)}]
      if {$distance eq "" || $d < $distance} {
        set distance $d
        set best [lindex $leaf 2]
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
