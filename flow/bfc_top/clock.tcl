# ================================================================
# clock.tcl - clock trees of the top level
# ================================================================

# clk enters at the middle of the south edge. A trunk of the project's own
# reaches the partitions and a tree of taps in each column
# (flow/bfc_top/trunk.tcl); the tree builder clocks the top's registers
# below the taps. fab_clk gets a tree of its own to the two pass-through
# stages, and reg_clk stays local to bfc_regs. Sourced before and after
# clock_tree_synthesis.
source $::env(BFC_ROOT)/flow/common/legalize.tcl
source $::env(BFC_ROOT)/flow/bfc_top/trunk.tcl
set before_tree [expr {![info exists ::bfc_sram_clocks]}]
if {$before_tree} {
  bfc_hold_partition_clocks
} else {
  set target [bfc_partition_target]
  bfc_advance_gates $target
  bfc_balance_columns $target
  bfc_balance_partitions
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
  # Nested gates
  # A gate copy that clocks both registers and further gates puts its
  # registers one gate delay ahead of theirs. The further gates move to a
  # copy of their own, which the tree's balance can then clock earlier.
  set block [ord::get_db_block]
  set nested 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set gates {}
    set others 0
    foreach iterm [$gated getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend gates $iterm
      } else {
        incr others
      }
    }
    if {[llength $gates] == 0 || $others == 0} continue
    set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_nested"]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$gated getName]_nested"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    set x 0
    set y 0
    foreach iterm $gates {
      lassign [[$iterm getInst] getLocation] gx gy
      set x [expr {$x + $gx / [llength $gates]}]
      set y [expr {$y + $gy / [llength $gates]}]
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr nested
  }
  global_connect
  puts "Clock: $nested copies for nested gates"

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

if {$before_tree} {
  # Trunk, partition branch and the columns' taps, before the tree
  bfc_build_spine

  # The tree builder builds only below the taps and the gates' outputs, so
  # that it neither buffers the trunk again nor balances the gates' copies
  # against each other across the die.
  set tree_nets $::bfc_tap_nets
  foreach port {fab_clk reg_clk} {
    lappend tree_nets [[[[ord::get_db_block] findBTerm $port] getNet] getName]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend tree_nets [$gated getName]
    }
  }
  set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[join $tree_nets " "]}"
  puts "Clock: tree built below [llength $tree_nets] nets"
}
