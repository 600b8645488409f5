# ================================================================
# scan.tcl - scan flop swap and chain stitching by location
# ================================================================

# Yosys maps flops to DFFHQN, which has a scan twin (SDFH, same drive, same
# QN output). Each is replaced by its twin under the same name with the scan
# enable connected. Flops with an asynchronous reset (the reset
# synchronizers) have no twin and stay off the chains.
proc bfc_swap_scan_flops {enable_port} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  set count 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable
    incr count
  }
  puts "Scan: $count flops replaced by scan flops"
}

# Scan flops of the design, optionally only those whose name matches
proc bfc_scan_flops {{pattern *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {![string match $pattern [$inst getName]]} continue
    lappend found $inst
  }
  return $found
}

proc bfc_net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Cut the flops into chains by location and connect them from
# scan_in[first + k] to scan_out[first + k]. Each chain takes a vertical
# strip of the core and runs north in the strip's west half and back south
# in its east half, so both ends lie near the south edge. The two stages of
# a synchronizer stay next to each other, first stage first, so that the
# first stage feeds only the second.
proc bfc_stitch_chains {flops first count} {
  set block [ord::get_db_block]
  set units {}
  set names {}
  foreach inst $flops {
    dict set names [$inst getName] $inst
  }
  foreach inst $flops {
    set name [$inst getName]
    if {[regexp {^(.*sync.*)/stage2(.*)$} $name -> prefix suffix] &&
        [dict exists $names $prefix/stage1$suffix]} continue
    set unit [list $inst]
    if {[regexp {^(.*sync.*)/stage1(.*)$} $name -> prefix suffix] &&
        [dict exists $names $prefix/stage2$suffix]} {
      lappend unit [dict get $names $prefix/stage2$suffix]
    }
    lassign [$inst getLocation] x y
    lappend units [list $x $y $unit]
  }
  set units [lsort -integer -index 0 $units]
  set total [llength $units]

  for {set chain 0} {$chain < $count} {incr chain} {
    set start [expr {$chain * $total / $count}]
    set end   [expr {($chain + 1) * $total / $count - 1}]
    set strip [lrange $units $start $end]
    set half  [expr {[llength $strip] / 2}]
    set north [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
    set order [concat {*}[lmap entry [concat $north $south] {lindex $entry 2}]]

    set port [expr {$first + $chain}]
    set scan_in  [$block findBTerm "scan_in\[$port\]"]
    set scan_out [$block findBTerm "scan_out\[$port\]"]

    # scan_in to the first flop, then each QN to the next SI
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$port\]"]
      $scan_in connect $net
    }
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set net [bfc_net_of [$inst findITerm QN] "[$inst getName]_scan"]
    }

    # The RTL ties scan_out low: its tie cell goes, and every load of the
    # tie's net (the port, or the port's buffer) moves to the chain's end.
    bfc_join_port $scan_out $net
    puts "Scan: chain $port holds [llength $order] flops"
  }
}

proc bfc_join_port {bterm chain_net} {
  set tie_net [$bterm getNet]
  set driver ""
  foreach iterm [$tie_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && ![string match TIE* [[$driver getMaster] getName]]} {
    # a port buffer stands between the tie and the port
    set tie_net [[$driver findITerm A] getNet]
    set driver ""
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
  }
  if {$driver eq "" || ![string match TIE* [[$driver getMaster] getName]]} {
    error "[$bterm getName] is not tied off as the RTL leaves it"
  }
  foreach iterm [$tie_net getITerms] {
    if {[$iterm getInst] eq $driver} continue
    $iterm disconnect
    $iterm connect $chain_net
  }
  foreach port [$tie_net getBTerms] {
    $port disconnect
    $port connect $chain_net
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $tie_net
}

# The clock port behind a flop's clock pin, traced back through buffers,
# inverters and clock gates; empty when none is found.
proc bfc_clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} break
    set cell [$driver getInst]
    if {![regexp {^(BUF|INV|ICG|HB|CKINV)} [[$cell getMaster] getName]]} break
    set input [expr {[$cell findITerm CLK] ne "NULL" ? [$cell findITerm CLK] : [$cell findITerm A]}]
    set net [$input getNet]
  }
  return ""
}

# Scan flops clocked from one clock port
proc bfc_domain_flops {clock} {
  set found {}
  foreach inst [bfc_scan_flops] {
    if {[bfc_clock_root $inst] eq $clock} {
      lappend found $inst
    }
  }
  return $found
}

# ----------------------------------------------------------------
# Restitching after the clock tree
# ----------------------------------------------------------------

# The tree cells from the root down to a clock net, as one sort key
proc bfc_clock_path {net} {
  global bfc_clock_paths
  set name [$net getName]
  if {[info exists bfc_clock_paths($name)]} {
    return $bfc_clock_paths($name)
  }
  set path ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set cell [$iterm getInst]
    if {![regexp {^(BUF|INV|ICG|HB|CKINV)} [[$cell getMaster] getName]]} break
    set input [expr {[$cell findITerm CLK] ne "NULL" ? [$cell findITerm CLK] : [$cell findITerm A]}]
    if {[$input getNet] ne "NULL"} {
      set path "[bfc_clock_path [$input getNet]]\x01[$cell getName]"
    }
  }
  set bfc_clock_paths($name) $path
  return $path
}

# The net and the pin where a chain enters at scan_in and leaves at
# scan_out, through any port buffers
proc bfc_chain_ends {port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$port\]"] getNet]
  set head ""
  for {set depth 0} {$depth < 8 && $head eq ""} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set head $net
      } elseif {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$head eq ""} {
      if {$next eq ""} break
      set net $next
    }
  }
  if {$head eq ""} {
    error "scan_in\[$port\] reaches no scan flop"
  }

  # The chain's last flop also drives logic, and the buffers that placement
  # put on its output can serve that logic and the port together. The pin
  # that moves to the new chain end is the last one, seen from the port,
  # whose net leads to the port alone; the buffers behind it stay with the
  # logic. Moving the furthest buffer's input took 7 logic pins of the tile
  # buffer's read address to another flop.
  set load [$block findBTerm "scan_out\[$port\]"]
  set cut $load
  set shared 0
  for {set depth 0} {$depth < 8} {incr depth} {
    set net [$load getNet]
    set driver ""
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$loads > 1} {
      set shared 1
    }
    if {$driver eq ""} break
    set cell [$driver getInst]
    if {[string match SDFH* [[$cell getMaster] getName]]} {
      return [list $head $cut]
    }
    if {![string match BUF* [[$cell getMaster] getName]]} break
    set load [$cell findITerm A]
    if {!$shared} {
      set cut $load
    }
  }
  error "scan_out\[$port\] is not driven by a scan flop"
}

# Buffers left without loads once scan-in pins move, back to their source
proc bfc_remove_dead_buffers {nets {keep {}}} {
  set removed 0
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[llength [$net getBTerms]] || [$net getName] in $keep} continue
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} {
      lappend nets $input
    }
  }
  return $removed
}

# Chains first to first + count - 1 are cut again from the same flops, in
# the order of the clock tree (flops of one leaf together, leaves of one
# branch together), so that each shift path runs between flops of one
# leaf or of neighbouring leaves. Stitched by location before the tree,
# neighbours sat under different clock gates and leaves, and the shift
# paths between them needed thousands of hold buffers.
proc bfc_restitch_chains {flops first count} {
  global bfc_clock_paths
  array unset bfc_clock_paths
  set block [ord::get_db_block]

  set ends {}
  for {set chain 0} {$chain < $count} {incr chain} {
    lappend ends [bfc_chain_ends [expr {$first + $chain}]]
  }

  # Scan-in pins and chain ends come off their nets
  set names {}
  foreach inst $flops {
    dict set names [$inst getName] $inst
  }
  set touched {}
  foreach inst $flops {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      lappend touched [$si getNet]
    }
    $si disconnect
  }
  foreach end $ends {
    set load [lindex $end 1]
    set net [$load getNet]
    lappend touched $net
    $load disconnect
    # A net that keeps logic after its port left must not keep the port's
    # name, which a written netlist would read as the port.
    if {[string match scan_out* [$net getName]] && [llength [$net getITerms]] > 1} {
      set name "[$net getName]_logic"
      for {set k 1} {[$block findNet $name] ne "NULL"} {incr k} {
        set name "[$net getName]_logic$k"
      }
      $net rename $name
    }
  }
  # A chain's head net is often a port buffer's output, which has no load
  # once the scan-in pins are off. Removed as a dead buffer, it was then
  # connected again as a destroyed net, and 8 scan-in pins of the routed
  # partition ended on other nets (runs/part-routed.rst).
  set touched [lsort -unique $touched]
  set heads [lmap end $ends {[lindex $end 0] getName}]
  set removed [bfc_remove_dead_buffers $touched $heads]

  # Units in tree order, synchronizer stages kept together
  set units {}
  foreach inst $flops {
    set name [$inst getName]
    if {[regexp {^(.*sync.*)/stage2(.*)$} $name -> prefix suffix] &&
        [dict exists $names $prefix/stage1$suffix]} continue
    set unit [list $inst]
    if {[regexp {^(.*sync.*)/stage1(.*)$} $name -> prefix suffix] &&
        [dict exists $names $prefix/stage2$suffix]} {
      lappend unit [dict get $names $prefix/stage2$suffix]
    }
    lassign [$inst getLocation] x y
    set key [bfc_clock_path [[$inst findITerm CLK] getNet]]
    lappend units [list $key $x $y $unit]
  }
  set units [lsort -integer -index 2 $units]
  set units [lsort -integer -index 1 $units]
  set units [lsort -index 0 $units]
  set total [llength $units]

  for {set chain 0} {$chain < $count} {incr chain} {
    set start [expr {$chain * $total / $count}]
    set end   [expr {($chain + 1) * $total / $count - 1}]
    set order [concat {*}[lmap entry [lrange $units $start $end] {lindex $entry 3}]]
    lassign [lindex $ends $chain] net load
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set net [bfc_net_of [$inst findITerm QN] "[$inst getName]_scan"]
    }
    $load connect $net
    puts "Scan: chain [expr {$first + $chain}] restitched in tree order, [llength $order] flops"
  }
  puts "Scan: $removed buffers without loads removed"
}
