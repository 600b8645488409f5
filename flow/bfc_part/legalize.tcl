# ================================================================
# legalize.tcl - tile ring cells north of the ring
# ================================================================

# Sourced by flow/common/legalize.tcl ahead of every detailed placement,
# and ahead of global placement by flow/bfc_part/global_place.tcl.
# The tile buffers' pins face west into blocked channels, and M2 to M4 are
# blocked over the macros, so a net between a tile buffer and a cell beside
# the ring at pin height can only cross the other macros. The global placer
# and the repair buffers put the write drivers and the read multiplexer
# there (runs/part-channel-blockages.rst).

source $::env(BFC_ROOT)/flow/common/macros.tcl

# One buffer a macro pin on shared nets
# A net that reaches the same pin of several macros in a row (the tile
# ring's write data and address, the codebooks' broadcast) has its pins at
# one height, and its shortest tree runs straight through the macros. The
# global router then spent its iterations on thousands of crossings of
# zero-capacity GCells. Each such pin gets a buffer of its own at the mouth
# of its channel, on the side of the band between the rows, so that only
# the buffer's own net enters the channel.
proc bfc_split_macro_nets {} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set core   [$block getCoreArea]
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]

  set shared {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
      set tied 0
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
          set tied 1
        }
      }
      if {$tied} continue
      dict lappend shared [$net getName] $iterm
    }
  }

  set added 0
  dict for {name iterms} $shared {
    set macros [lsort -unique [lmap iterm $iterms {[$iterm getInst] getName}]]
    if {[llength $macros] < 2} continue
    set net [$block findNet $name]
    foreach iterm $iterms {
      set macro [$iterm getInst]
      set box   [$macro getBBox]
      lassign [$iterm getAvgXY] found x y
      set buffer_name "split_[llength [$block getInsts]]"
      set buffer [odb::dbInst_create $block $master $buffer_name]
      set branch [odb::dbNet_create $block "${buffer_name}_net"]
      $iterm disconnect
      $iterm connect $branch
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $branch
      set x [expr {$x - 5 * $dbu}]
      if {[$box yMin] < $middle} {
        set y [expr {[$box yMax] + 2 * $dbu}]
      } else {
        set y [expr {[$box yMin] - 3 * $dbu}]
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr added
    }
  }
  if {$added > 0} {
    global_connect
  }
  puts "Legalize: $added buffers on macro pins of shared nets"
}

# Tie cells of macro pins at the channel mouth
# The legalizer moves a tie out of the blocked channel to the nearest free
# row, which beside the codebook row is east of the macro, so its net
# crossed the macro (42 units of overflow at codebook 5). Each tie that
# drives macro pins is put at the mouth of the pins' channel instead.
proc bfc_place_macro_ties {} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set core   [$block getCoreArea]
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set output [$iterm getNet]
      }
    }
    if {$output eq ""} continue
    set target ""
    foreach load [$output getITerms] {
      set macro [$load getInst]
      if {![[$macro getMaster] isBlock]} continue
      set box [$macro getBBox]
      lassign [$load getAvgXY] found x y
      set x [expr {$x - 5 * $dbu}]
      if {[$box yMin] < $middle} {
        set y [expr {[$box yMax] + 2 * $dbu}]
      } else {
        set y [expr {[$box yMin] - 3 * $dbu}]
      }
      set target [list $x $y]
      break
    }
    if {$target eq ""} continue
    $inst setLocation {*}$target
    $inst setPlacementStatus PLACED
    incr moved
  }
  puts "Legalize: $moved tie cells of macro pins moved to their channel mouths"
}

# Tile ring cells north of the ring
# Every cell on a tile buffer's signal net is put in the band north of the
# ring, between the middle two of the pins that it uses, spread over 48
# rows from 12 um above the ring. Starting 4 um above it, the multiplexers
# filled the rows at the channel mouths, where the read bits turn out of
# the channels, and the mouths of tile buffers 1 to 3 kept the last global
# route overflow and most router violations (runs/part-north-row.rst).
# Cells with the same pins are spread evenly between those two pins, where
# their wire to the pins is shortest. At the mean of the pins, the read
# multiplexer's cells that join tile buffers 2 and 3 all stood at one x,
# 191 in one 10 um bin, and the detailed router stalled there
# (runs/part-relayout.rst). Ahead of global placement all of them are
# moved and held (FIRM), so that the encoder and the predictor are placed
# around them; ahead of each legalization only those that lie below the
# ring's top are moved.
proc bfc_lift_ring_cells {hold} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set rams  [bfc_macros fakeram_256x128]
  if {[llength $rams] == 0} {
    return
  }

  set ring_left  [[[lindex $rams 0] getBBox] xMin]
  set ring_right [[[lindex $rams end] getBBox] xMax]
  set ring_top   [[[lindex $rams 0] getBBox] yMax]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

  # Pin positions that each cell uses
  # A pin behind its own split buffer counts for the cells on the buffer's
  # input, and the buffer stays at its channel mouth.
  set pins {}
  foreach ram $rams {
    foreach iterm [$ram getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
      lassign [$iterm getAvgXY] found x y
      set others [$net getITerms]
      foreach other $others {
        set inst [$other getInst]
        if {[string match split_* [$inst getName]]} {
          set others [[[$inst findITerm A] getNet] getITerms]
          break
        }
      }
      foreach other $others {
        set inst [$other getInst]
        if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
        if {[string match split_* [$inst getName]]} continue
        dict lappend pins [$inst getName] $x
      }
    }
  }

  # Cells to move, grouped by the pins that they use
  set groups {}
  dict for {name xs} $pins {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    if {!$hold && $y >= $ring_top} continue
    set xs [lsort -integer $xs]
    set count [llength $xs]
    set low  [lindex $xs [expr {($count - 1) / 2}]]
    set high [lindex $xs [expr {$count / 2}]]
    dict lappend groups [list $low $high] $inst
  }

  set lifted 0
  dict for {span insts} $groups {
    lassign $span low high
    set step [expr {($high - $low) / double([llength $insts])}]
    set index 0
    foreach inst $insts {
      set x [expr {round($low + ($index + 0.5) * $step)}]
      set x [expr {min(max($x, $ring_left), $ring_right)}]
      set y [expr {$ring_top + 12 * $dbu + ($lifted % 48) * $row_height}]
      $inst setLocation $x $y
      $inst setPlacementStatus [expr {$hold ? "FIRM" : "PLACED"}]
      if {$hold} {
        lappend ::bfc_held_cells [$inst getName]
      }
      incr index
      incr lifted
    }
  }
  puts "Legalize: $lifted tile ring cells moved north of the ring, [dict size $groups] pin spans"
}

proc bfc_level_legalize {} {
  bfc_place_macro_ties
  bfc_split_macro_nets
  bfc_lift_ring_cells 0
}
