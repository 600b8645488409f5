# ================================================================
# eco.tcl - timing repair on a routed database
# ================================================================

set design_in  $::env(ECO_IN)
set design_out $::env(ECO_OUT)
set platform   $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(ECO_THREADS)

# Libraries of both corners
define_corners slow fast
foreach file $::env(ECO_LIBS_SLOW) {
  read_liberty -corner slow $file
}
foreach file $::env(ECO_LIBS_FAST) {
  read_liberty -corner fast $file
}

# Routed database
if {![file isfile $design_in]} {
  error "ECO: no database at $design_in"
}
read_db $design_in
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
if {![design_is_routed]} {
  error "ECO: $design_in has unrouted nets"
}

# Constraints
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $platform/setRC.tcl

# Extracted parasitics, one read a corner
# extract_parasitics rewrites the routed wires it reads (one net went from
# 14 wire segments to 2), and detailed routing after it failed its
# connectivity check on about a hundred nets. Each database is therefore
# extracted in a session of its own. The extractor also leaves the timer
# without parasitics, and a SPEF read without -corner times one corner
# only, so each corner reads the SPEF.
set spef [file rootname $design_out].spef
proc eco_extract {database spef} {
  set script [file rootname $spef]_extract.tcl
  set file [open $script w]
  puts $file [list read_db $database]
  puts $file [list extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules]
  puts $file [list write_spef $spef]
  close $file
  exec [info nameofexecutable] -exit -no_init -threads $::env(ECO_THREADS) $script >@ stdout 2>@ stderr
  file delete $script
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc eco_timing {} {
  return [list \
    [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max] \
    [sta::worst_slack -corner fast -min] [sta::total_negative_slack -corner fast -min]]
}

eco_extract $design_in $spef
set before [eco_timing]
puts [format "ECO: before, setup %.2f ps TNS %.2f ps (slow), hold %.2f ps TNS %.2f ps (fast)" {*}$before]

# Filler cells out
# The flow fills after detailed routing (5_3_fillcell, copied to
# 5_route.odb), and the fillers would leave no sites for new cells.
set filler_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] && [$master getName] ni $filler_masters} {
    lappend filler_masters [$master getName]
  }
}
remove_fillers

# Cells and nets before repair
# A threshold swap keeps the footprint and the pin shapes, so a swapped
# cell keeps its place and its nets keep their wires. Only cells that move
# or change pin geometry put their nets back to the router.
proc eco_footprint {master} {
  global footprints
  set name [$master getName]
  if {![dict exists $footprints $name]} {
    set shapes [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend shapes [$mterm getName] [[$box getTechLayer] getName] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
    dict set footprints $name $shapes
  }
  return [dict get $footprints $name]
}

proc eco_cell {inst} {
  return [list [eco_footprint [$inst getMaster]] {*}[$inst getLocation] [$inst getOrient]]
}

proc eco_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set footprints {}
set net_pins {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set net_pins [$net getName] [eco_pins $net]
  }
}
set cell_masters {}
set cell_shapes {}
foreach inst [$block getInsts] {
  dict set cell_masters [$inst getName] [[$inst getMaster] getName]
  dict set cell_shapes [$inst getName] [eco_cell $inst]
}

# Cells repair may use
# As in the flow's repair after the tree, the hold buffers HB1xp67 to
# HB4xp67 are taken out of the platform's xp ban.
if {[info exists ::env(DONT_USE_CELLS)]} {
  set_dont_use $::env(DONT_USE_CELLS)
} else {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
}
unset_dont_use [get_lib_cells -quiet */HB*xp67*]

# Routing layers of the flow
set layers {}
foreach level [list [$block getMinRoutingLayer] [$block getMaxRoutingLayer] \
    [$block getMinLayerForClock] [$block getMaxLayerForClock]] {
  set layer [$tech findRoutingLayer $level]
  if {$layer eq "NULL"} {
    error "ECO: $design_in keeps no routing layers"
  }
  lappend layers [$layer getName]
}
lassign $layers bottom top clock_bottom clock_top
set_global_routing_layer_adjustment $bottom-$top 0.25
set_routing_layers -signal $bottom-$top -clock $clock_bottom-$clock_top

# Repair
# repair_timing stopped on RSZ-0074 (no route tree for a net with two pins
# in one gcell) unless global-route parasitics were estimated first. The
# extracted ones are read back over them, so only the nets that repair
# changes are timed on estimates.
global_route -start_incremental
estimate_parasitics -global_routing
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
# Electrical repair (ECO_REPAIR_DESIGN)
# After the first round, sign-off read slew over 0.32 ns at 607 pins at
# SS, most of them scan enables and restitched scan inputs, whose nets the
# flow had last repaired on placement estimates. A later round repairs
# slew and capacitance on the extracted wires, 10% inside the limits.
# On the partition's first-round database it stopped with RSZ-0074 (a net
# whose global route reached 7 of its 8 pins), and with placement
# estimates in place of the global routes it left 136 pins over the limit
# and hold at -39.1 ps, so the partition's second round runs without it.
# Where it stops so on another database, the round goes on without it and
# says so.
if {[info exists ::env(ECO_REPAIR_DESIGN)] && $::env(ECO_REPAIR_DESIGN)} {
  if {[catch {repair_design -slew_margin 10 -cap_margin 10 -verbose} message]} {
    puts "ECO: repair_design stopped ($message); the round goes on without it"
  }
}

# Removing a buffer merges two nets, which the incremental global router
# refused on the routed partition (GRT-0013, net1178 into net9195), so
# setup repair keeps the buffers it finds.
# A later round aims past zero (ECO_SETUP_MARGIN ps), since the rerouted
# nets came out slower than their estimates.
# A round with ECO_SKIP_REPAIR set only swaps hold buffers, on the
# extracted wires: the second round's repair estimated +3.25 ps, and its
# routed result read -42.6 ps on a path that still held two hold buffers
# with 21 and 103 ps of hold to spare, which the swap, run after repair on
# the estimates, had not seen within its window.
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
# A round with ECO_FOOTPRINT_ONLY set repairs setup by cells of the same
# footprint only (in ASAP7 a threshold swap), which keep every wire, so
# that its result is timed on the extracted wires as repair saw them.
if {[info exists ::env(ECO_SKIP_REPAIR)] && $::env(ECO_SKIP_REPAIR)} {
  puts "ECO: no repair in this round"
} elseif {[info exists ::env(ECO_FOOTPRINT_ONLY)] && $::env(ECO_FOOTPRINT_ONLY)} {
  repair_timing -setup -setup_margin $setup_margin -match_cell_footprint \
    -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal -skip_last_gasp \
    -max_passes 50 -max_iterations 200 -verbose
} else {
  repair_timing -setup -setup_margin $setup_margin \
    -max_passes 50 -max_iterations 200 -skip_last_gasp -skip_buffer_removal -verbose
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) \
    -max_passes 50 -max_iterations 200 -max_buffer_percent 5 -verbose
}

# Hold buffers on near-critical setup paths (ECO_TRIM_HOLD)
# Hold repair, on clock and wire estimates, put delay buffers (HB4xp67,
# about 40 ps at FF and 105 ps at SS) on paths that meet hold by over
# 100 ps and then missed setup once rerouted: the first round's repair
# estimated -15.7 ps, and its routed result read -94.8 ps through two such
# buffers. After repair, each such buffer on a path with less setup slack
# than ECO_TRIM_WINDOW ps is swapped for a plain buffer; where the hold
# slack at its output then falls under the margin, the swap is taken back.
# The swap is a resize, so the cell is legalized and its nets rerouted
# below. It comes after repair: a repair_timing after replace_cell stopped
# with EST-0104 (inconsistent parasitics state), even with the parasitics
# estimated and read again.
proc eco_trim_hold {margin plain window} {
  set tried {}
  set swapped 0
  for {set pass 1} {$pass <= 5} {incr pass} {
    # Names first: a swap invalidates the timer's paths.
    set names {}
    foreach path [find_timing_paths -path_delay max -corner slow -slack_max $window \
        -group_path_count 2000 -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        set inst [$pin instance]
        set name [get_full_name $inst]
        if {[string match HB*xp67_* [get_property $inst ref_name]] && $name ni $tried && $name ni $names} {
          lappend names $name
        }
      }
    }
    set found 0
    foreach name $names {
      lappend tried $name
      set inst [get_cells $name]
      set master [get_property $inst ref_name]
      replace_cell $inst $plain
      # The timer's incremental worst slack went stale after a swap (it
      # read -591.9 ps where a full update and report_checks read -26.4),
      # so each swap is timed afresh.
      sta::delays_invalid
      set slack [get_property [get_pins -of_objects [get_cells $name] -filter "direction == output"] slack_min]
      if {$slack < $margin} {
        replace_cell [get_cells $name] $master
        sta::delays_invalid
        puts [format "ECO: kept %s (%s), hold at its output %.1f ps with %s" $name $master $slack $plain]
      } else {
        incr swapped
        incr found
        puts [format "ECO: %s %s -> %s, hold at its output %.1f ps" $name $master $plain $slack]
      }
    }
    if {$found == 0} {
      break
    }
  }
  puts [format "ECO: %d hold buffers on paths under %s ps of setup slack swapped for %s, setup %.2f ps (slow), hold %.2f ps (fast)" \
    $swapped $window $plain [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -min]]
}
if {[info exists ::env(ECO_TRIM_HOLD)] && $::env(ECO_TRIM_HOLD)} {
  eco_trim_hold $::env(ECO_HOLD_MARGIN) BUFx2_ASAP7_75t_R $::env(ECO_TRIM_WINDOW)
}


# Legalize new and resized cells only
# Swapped cells keep their footprint and stay locked with the rest.
set added 0
set resized 0
set swapped 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cell_masters $name]} {
    incr added
    continue
  }
  if {[dict get $cell_masters $name] ne [[$inst getMaster] getName]} {
    if {[dict get $cell_shapes $name] ne [eco_cell $inst]} {
      incr resized
      continue
    }
    incr swapped
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Wires off changed nets
# A net loses its wires when a pin was added or removed, or when a cell on
# it moved or changed its pin shapes.
set changed 0
set kept 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set dirty [expr {![dict exists $net_pins $name] || [dict get $net_pins $name] ne [eco_pins $net]}]
  set swaps 0
  foreach iterm [$net getITerms] {
    if {$dirty} break
    set inst [$iterm getInst]
    set cell [$inst getName]
    if {[dict get $cell_shapes $cell] ne [eco_cell $inst]} {
      set dirty 1
    } elseif {[dict get $cell_masters $cell] ne [[$inst getMaster] getName]} {
      set swaps 1
    }
  }
  if {$dirty} {
    incr changed
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  } elseif {$swaps} {
    incr kept
  }
}
puts "ECO: $added cells added, $resized resized, $swapped swapped in place"
puts "ECO: wires taken off $changed nets, kept on $kept nets with swapped cells only"

# Nets of the input's router violations (ECO_DRC_IN)
# The router's violations that a round leaves (shorts at a macro's pins)
# are not on nets that repair touches. Their nets lose their wires too, so
# that the router routes them again from their guides.
if {[info exists ::env(ECO_DRC_IN)] && $::env(ECO_DRC_IN) ne ""} {
  if {![file isfile $::env(ECO_DRC_IN)]} {
    error "ECO: no router report at $::env(ECO_DRC_IN)"
  }
  set file [open $::env(ECO_DRC_IN)]
  set report [read $file]
  close $file
  set rerouted {}
  foreach {- name} [regexp -all -inline {net:(\S+)} $report] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "ECO: the router report names net $name, which is not in the block"
    }
    if {[$net isSpecial] || $name in $rerouted} {
      continue
    }
    lappend rerouted $name
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr changed
    }
  }
  puts "ECO: wires taken off [llength $rerouted] nets of the input's router violations: $rerouted"
}

global_route -end_incremental -allow_congestion

# Detailed routing
# On a routed block the router starts from the wires it finds and routes
# the nets without them, so its first pass is local. It has stopped with
# DRT-1231 (a pin without an access point) on pins of cells that repair had
# not touched. Those nets lose their wires too, and the router runs again
# from the database, at most twice more.
# The router runs to its own end (64 passes) or to no violation. Bounded
# to 8 passes, a round that had 12,607 violations after its first pass
# could not have finished.
# The router runs in every round, also where only threshold swaps were
# made: a round of three swaps that kept its wires and skipped the router
# left the 9 nets on those cells open in sign-off's LVS and parasitics.
set route_iterations [expr {[info exists ::env(ECO_ROUTE_ITERATIONS)] ? $::env(ECO_ROUTE_ITERATIONS) : 64}]
set route_args [list \
  -droute_end_iter $route_iterations \
  -output_drc [file rootname $design_out]_drc.rpt \
  -verbose 1]
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
  if {$attempt >= 3 || $pins eq ""} {
    error "ECO: detailed routing failed: $message"
  }
  foreach {- pin} $pins {
    set iterm [$block findITerm $pin]
    if {$iterm ne "NULL"} {
      set net [$iterm getNet]
    } else {
      set bterm [$block findBTerm [regsub {^PIN/} $pin ""]]
      if {$bterm eq "NULL"} {
        error "ECO: DRT-1231 names $pin, which is not in the block"
      }
      set net [$bterm getNet]
    }
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      puts "ECO: wires taken off [$net getName] for DRT-1231 on $pin"
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "ECO: routed in $attempt attempt[expr {$attempt > 1 ? "s" : ""}]"
set violations [drt::detailed_route_num_drvs]

# Fillers back in
if {$filler_masters ne ""} {
  filler_placement $filler_masters
  check_placement
} else {
  puts "ECO: $design_in has no filler cells, none placed"
}
global_connect
write_db $design_out

eco_extract $design_out $spef
set after [eco_timing]

# Summary
puts "ECO: cells added $added, resized $resized, swapped $swapped"
puts [format "ECO: setup WNS %.2f -> %.2f ps, TNS %.2f -> %.2f ps (slow)" \
  [lindex $before 0] [lindex $after 0] [lindex $before 1] [lindex $after 1]]
puts [format "ECO: hold WNS %.2f -> %.2f ps, TNS %.2f -> %.2f ps (fast)" \
  [lindex $before 2] [lindex $after 2] [lindex $before 3] [lindex $after 3]]
puts "ECO: drc violations $violations"
