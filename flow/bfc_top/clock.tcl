# ================================================================
# clock.tcl - clock trees of the top level
# ================================================================

# clk enters at the middle of the south edge. The tree builder clocks the
# top's own registers; the partitions get a trunk of their own, balanced
# against their insertion delay from the slow view (flow/bfc_top/trunk.tcl).
# fab_clk gets a tree of its own to the two pass-through stages, and
# reg_clk stays local to bfc_regs. Sourced before and after
# clock_tree_synthesis.
source $::env(BFC_ROOT)/flow/common/legalize.tcl
source $::env(BFC_ROOT)/flow/bfc_top/trunk.tcl
set before_tree [expr {![info exists ::bfc_sram_clocks]}]
if {$before_tree} {
  bfc_hold_partition_clocks
} else {
  bfc_build_trunk
}

# Clock gates split to groups of at most 40 sinks
set ::bfc_gate_sinks 40

# Tree builder options
# The builder puts the clock gates' copies on a macro tree of their own and
# by default clusters them four at a time within 483 um. The seventh pass's
# first tree so joined copies from across the die and clocked the top's
# flops at 996 ps (median), with 8,025 hold misses after it. Copies are
# now clustered eight at a time within 40 um, the span of one copy's sinks.
if {$before_tree} {
  set ::env(CTS_ARGS) "-sink_clustering_enable -repair_clock_nets -macro_clustering_size 8 -macro_clustering_max_diameter 40"
}

# Setup and hold repair after the tree. With the gate-copy enables rebuilt
# before the tree (below), setup repair took 5 minutes from -249 ps to
# -12.6 ps, where it had spent hours on enables that missed by 1,090 ps.
set ::bfc_repair_args {}

# Chains of the top's own flops, by clock
set ::bfc_chain_groups {{clk 0 44} {fab_clk 44 3} {reg_clk 47 1}}

source $::env(BFC_ROOT)/flow/common/clock.tcl

if {$before_tree} {
  # SRAMs behind a split clock gate
  # A gate's copies share its clock and enable, so an SRAM clocked by the
  # gate may take any copy's net. Left on the first copy, whose 40 sinks lay
  # anywhere, a build store's nearest leaf was 629 um away and its inputs
  # missed hold by 1,685 ps. Each SRAM now takes the copy whose sinks'
  # centre lies nearest its clock pin, chosen once the gates are split.
  set block [ord::get_db_block]
  set retargeted {}
  foreach entry $::bfc_sram_clocks {
    lassign $entry iterm name
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best $name
    set best_distance ""
    set copies [list [$block findNet $name]]
    foreach net [$block getNets] {
      set suffix [string range [$net getName] [string length $name] end]
      if {[string first $name [$net getName]] == 0 && [regexp {^_split\d+$} $suffix]} {
        lappend copies $net
      }
    }
    foreach net $copies {
      if {$net eq "NULL"} continue
      set xs {}
      set ys {}
      foreach sink [$net getITerms] {
        if {[$sink isOutputSignal]} continue
        lassign [[$sink getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
      if {$xs eq ""} continue
      set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
      set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best_distance $distance
        set best [$net getName]
      }
    }
    if {$best ne $name} {
      puts "Clock: [[$iterm getInst] getName] moved from $name to its copy $best"
    }
    lappend retargeted [list $iterm $best]
  }
  set ::bfc_sram_clocks $retargeted

  # Gate-copy enables
  # Each split gate's enable now reaches copies spread along a channel, and
  # repair_design buffers such a net as one chain of small repeaters (on the
  # ingress's hold gate 30 of them, 1.1 ns). The tree then clocks each copy
  # 250 to 320 ps before the flops that drive its enable, because the copy's
  # own subtree lies below it. Setup repair rebuilds the enable nets while
  # the clocks are still ideal, with each copy's clock pin taken 250 ps
  # early. The latency is removed again before the tree is built.
  set gate_clocks [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "lib_pin_name == CLK"]
  set_clock_latency -250 $gate_clocks
  estimate_parasitics -placement
  report_worst_slack -max
  repair_timing -setup -skip_last_gasp -repair_tns 100
  report_worst_slack -max
  unset_clock_latency $gate_clocks
}
