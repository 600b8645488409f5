# ================================================================
# clock.tcl - clock tree of the lane partition
# ================================================================

# One tree on clk from the south edge. Sourced before and after
# clock_tree_synthesis.
source $::env(BFC_ROOT)/flow/common/legalize.tcl

# All flops are on clk, one chain a scan_in port. The count written here
# had stayed at 20 when the ports grew to 21, so the tree's restitch left
# scan_in[20] open and 529 to 530 flops on each chain.
set chains [llength [lsearch -all -glob [lmap port [[ord::get_db_block] getBTerms] {$port getName}] {scan_in*}]]
set ::bfc_chain_groups [list [list {} 0 $chains]]

set after_tree [info exists ::bfc_sram_clocks]
source $::env(BFC_ROOT)/flow/common/clock.tcl
if {!$after_tree} {
  return
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]

# Tree buffers far from their loads
# Legalization left some tree buffers 60 to 80 um from the leaves they
# drive (the register tree's branches over the west input registers), so
# those leaves were clocked up to 56 ps after the mean of the port
# registers. A buffer with more than two loads whose load centre is over
# 30 um away moves to that centre, and the long wire moves to its input,
# where it carries one pin instead of a whole cluster.
set moved 0
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  if {$output eq "" || $output eq "NULL"} continue
  set xs {}
  set ys {}
  foreach load [$output getITerms] {
    if {![$load isInputSignal]} continue
    lassign [$load getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] <= 2} continue
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  lassign [$inst getLocation] from_x from_y
  if {abs($x - $from_x) + abs($y - $from_y) <= 30 * $dbu} continue
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
puts "Clock: $moved tree buffers moved to their loads"

# Buffers for far SRAM clock pins
# An SRAM clock pin that found no leaf within 30 um shares a leaf with its
# flops, and the leaf's wire up the channel slowed their clock edges (83 ps
# at 27 flops of histogram 4 at the typical corner, against 60). Such pins
# get a buffer of their own at the mouth of their channel.
set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set branches {}
foreach entry $::bfc_sram_clocks {
  set iterm [lindex $entry 0]
  set net [$iterm getNet]
  if {$net eq "NULL"} continue
  dict lappend branches [list [[$iterm getInst] getName] [$net getName]] $iterm
}
set added 0
dict for {key iterms} $branches {
  lassign $key macro_name net_name
  set net [$block findNet $net_name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} continue
  lassign [[lindex $iterms 0] getAvgXY] found x y
  lassign [$driver getLocation] driver_x driver_y
  if {abs($x - $driver_x) + abs($y - $driver_y) <= 30 * $dbu} continue

  set macro [$block findInst $macro_name]
  set box [$macro getBBox]
  set x [expr {$x - 3 * $dbu}]
  if {[$box yMin] < $middle} {
    set y [expr {[$box yMax] + 4 * $dbu}]
  } else {
    set y [expr {[$box yMin] - 5 * $dbu}]
  }
  set buffer_name "clkbuf_sram_$added"
  set buffer [odb::dbInst_create $block $master $buffer_name]
  set branch [odb::dbNet_create $block "${buffer_name}_net"]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $branch
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr added
}
global_connect
puts "Clock: $added SRAM clock buffers at channel mouths"

# Legalize and repair again
detailed_placement
estimate_parasitics -placement
repair_timing_helper {*}$::bfc_repair_args
detailed_placement
