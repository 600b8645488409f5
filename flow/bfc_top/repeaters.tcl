# ================================================================
# repeaters.tcl - column-to-column repeaters in the vertical channel
# ================================================================

# Every net that runs from the west column to the east column crosses two
# partitions (about 520 um on M6). It gets one repeater in the vertical
# channel at the height of its ends, so that each half crosses one
# partition straight. Left to repair_design, the buffers of the
# pass-through bus landed over the partitions and the legalizer moved them
# into the horizontal channel and the south band, and the bus zigzagged
# through both (runs/top-ninth-pass.rst). The repeaters are left free to
# resizing, since repair_design must buffer the nets into a dont_touch
# repeater from a weak driver and stops where it cannot (RSZ-3006).

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Column and channel edges from the partitions
set west_edge  1e12
set east_edge  0
set channel_x0 0
set channel_x1 1e12
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "bfc_part"} continue
  set box [$inst getBBox]
  set west_edge [expr {min($west_edge, [$box xMin])}]
  set east_edge [expr {max($east_edge, [$box xMax])}]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "bfc_part"} continue
  set box [$inst getBBox]
  if {[$box xMin] == $west_edge} {
    set channel_x0 [expr {max($channel_x0, [$box xMax])}]
  } else {
    set channel_x1 [expr {min($channel_x1, [$box xMin])}]
  }
}
set channel_mid [expr {($channel_x0 + $channel_x1) / 2.0 / $dbu}]

proc bfc_inst_x {inst} {
  return [lindex [$inst getLocation] 0]
}

proc bfc_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc bfc_driver_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

# A single-input cell that only passes its input on
proc bfc_is_stage {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Nets driven in the west column whose loads, followed through buffers and
# inverters placed between the columns, all lie in the east column. Such a
# buffer or inverter is pulled next to its load, so that the net to split
# runs from column to column.
set nets {}
set pulled 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} continue
  set driver [bfc_driver $net]
  if {$driver eq ""} continue
  if {[bfc_inst_x [$driver getInst]] >= $west_edge} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] == 0} continue
  set crossing 1
  set moves {}
  foreach load $loads {
    set current $load
    set chain {}
    while {[bfc_inst_x $current] < $east_edge && [bfc_inst_x $current] >= $west_edge && [bfc_is_stage $current]} {
      lappend chain $current
      set output [[bfc_driver_of $current] getNet]
      if {$output eq "NULL" || [llength [$output getITerms]] != 2} break
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          set current [$iterm getInst]
        }
      }
    }
    if {[bfc_inst_x $current] < $east_edge} {
      set crossing 0
      break
    }
    lassign [$current getLocation] x y
    foreach stage $chain {
      lappend moves $stage [expr {$x - 2 * $dbu}] $y
    }
  }
  if {!$crossing} continue
  foreach {stage x y} $moves {
    $stage setLocation $x $y
    incr pulled
  }
  lappend nets $net
}

# One repeater a net, at the mean height of its ends, and a buffer of the
# same size beside the driver. The flops and inverters that drive these
# nets cannot take 260 um of M6 alone, and repair_design then buffered the
# wire over the partition, where the legalizer moved the buffer into the
# horizontal channel (676 buffers of the bus there).
set repeater_cell BUFx12f_ASAP7_75t_L
set count 0
foreach net $nets {
  set sum 0
  set pins 0
  foreach iterm [$net getITerms] {
    incr sum [lindex [[$iterm getInst] getLocation] 1]
    incr pins
  }
  set y [expr {$sum / double($pins) / $dbu}]
  set driver [bfc_driver $net]
  lassign [[$driver getInst] getLocation] driver_x driver_y
  insert_buffer -buffer_cell $repeater_cell -net [$net getName] \
    -location [list $channel_mid $y] -buffer_name channel_repeater
  insert_buffer -buffer_cell $repeater_cell -net [[$driver getNet] getName] \
    -location [list [expr {$driver_x / double($dbu)}] [expr {$driver_y / double($dbu)}]] \
    -buffer_name column_driver
  incr count
}
puts "Repeaters: $count nets from the west column to the east column, $pulled cells pulled east"
if {$count < 512} {
  error "only $count nets cross from the west column to the east column, the pass-through bus alone has 513"
}

# Registers of the east column that take a west partition's outputs
# (chunk words, histogram and outlier streams) stand at the height of the
# pin that drives them. Placed freely, the egress's 516 arrival registers
# gathered at y 140 to 280 um, and the buses that cross the east
# partitions to them on M6, the top's only horizontal layer there,
# overflowed by 1,193 units (runs/top-clock-spine.rst). At their pins'
# height each wire crosses the partition straight, spread as the pins are.
set aligned 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [bfc_inst_x $inst] < $east_edge} continue
  set data [$inst findITerm D]
  if {$data eq "NULL" || [$data getNet] eq "NULL"} continue
  # Back through the buffers that placement put on the net
  set stages {}
  set driver [bfc_driver [$data getNet]]
  while {$driver ne "" && [bfc_is_stage [$driver getInst]] && [llength [[$driver getNet] getITerms]] == 2} {
    lappend stages [$driver getInst]
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    set driver [expr {$input eq "" ? "" : [bfc_driver $input]}]
  }
  if {$driver eq "" || [[[$driver getInst] getMaster] getName] ne "bfc_part"} continue
  if {[[[$driver getInst] getBBox] xMin] != $west_edge} continue
  lassign [$driver getAvgXY] found pin_x pin_y
  foreach cell [concat $inst $stages] {
    $cell setLocation [bfc_inst_x $cell] [expr {round($pin_y)}]
  }
  incr aligned
}
puts "Repeaters: $aligned east-column registers at their west partition pin's height"
