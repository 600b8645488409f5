# ================================================================
# write_abstract.tcl - partition abstract and timing view
# ================================================================

# Usage: CHECK_DB=<.odb> ABSTRACT_CORNER=slow|typical|fast ABSTRACT_DIR=<folder>
#   openroad -exit -no_init scripts/write_abstract.tcl
# One corner a session: with several loaded, every view gets the slow
# clock-to-output.

set database $::env(CHECK_DB)
set corner   $::env(ABSTRACT_CORNER)
set out      $::env(ABSTRACT_DIR)
set root     [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/asap7
set suffix   [dict get {slow SS typical TT fast FF} $corner]

# Libraries of the corner
foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${suffix}_nldm_2*.lib*]] {
  if {[regexp {_(LVT|RVT|SLVT)_} $file]} {
    read_liberty $file
  }
}
foreach name {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128} {
  read_liberty $platform/lib/NLDM/$name.lib
}
read_db $database

# Constraints without port drivers
# The drivers belong to the top. write_timing_model would count the clock
# port's driving cell into every arc, so the SDC is read without them.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set tree   [expr {[llength [get_cells -quiet clkbuf*]] > 0}]
set ::clock_tree_built $tree
set sdc_in [open [file join $root constraints bfc_part.func.sdc]]
set sdc_text [read $sdc_in]
close $sdc_in
set dropped 0
set kept {}
foreach line [split $sdc_text "\n"] {
  if {[string match "set_driving_cell *" [string trim $line]]} {
    incr dropped
    continue
  }
  lappend kept $line
}
if {$dropped == 0} {
  error "no set_driving_cell line found to drop: the SDC has changed"
}
set sdc_copy [file join $out bfc_part.abstract.sdc]
set sdc_out [open $sdc_copy w]
puts $sdc_out [join $kept "\n"]
close $sdc_out
read_sdc $sdc_copy
if {$tree} {
  set_propagated_clock [all_clocks]
}

# Parasitics
# Timed straight after extract_parasitics, the partition's port registers
# were clocked at 223 ps at SS; from the same extraction written out and
# read back as SPEF, as sign-off reads it, at 375 ps. The views are timed
# from the SPEF.
if {$routed} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef [file join $out bfc_part_$corner.spef]
  write_spef $spef
  read_spef $spef
  puts "Abstract: $corner view from extracted parasitics, read back from $spef, clock tree $tree"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  puts "Abstract: $corner view from placement estimates, clock tree $tree"
}

# Views
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $out bfc_part.lef]
}
write_timing_model -library_name bfc_part_$corner [file join $out bfc_part_$corner.lib]

# Insertion delay at the port registers
# The top's trunk is balanced to this figure: the mean of the early and
# late arrival at every register within four cells of a data port, in ps.
# The clock-tree-path arcs of the view span every register of the
# partition, not those that face the top.
set block [ord::get_db_block]
proc bfc_port_registers {bterms direction} {
  set found {}
  set queue {}
  set seen {}
  foreach bterm $bterms {
    lappend queue [list [$bterm getNet] 0]
  }
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net depth
    if {$net eq "NULL" || $depth > 4 || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {$direction eq "in" && ![$iterm isInputSignal]} continue
      if {$direction eq "out" && ![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        dict set found [$inst getName] 1
        continue
      }
      foreach other [$inst getITerms] {
        if {($direction eq "in" && [$other isOutputSignal]) || ($direction eq "out" && [$other isInputSignal])} {
          lappend queue [list [$other getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return [dict keys $found]
}
set inputs {}
set outputs {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[regexp {^(clk|rst_n|test_mode|scan_en|scan_in.*|scan_out.*)$} [$bterm getName]]} continue
  if {[$bterm getIoType] eq "INPUT"} {
    lappend inputs $bterm
  } elseif {[$bterm getIoType] eq "OUTPUT"} {
    lappend outputs $bterm
  }
}
report_checks -group_count 1 -format end > /dev/null
set arrivals {}
foreach name [concat [bfc_port_registers $inputs in] [bfc_port_registers $outputs out]] {
  set clock_pin [get_pins -of_objects [get_cells $name] -filter "is_register_clock == 1"]
  set early [get_property $clock_pin arrival_min_rise]
  set late  [get_property $clock_pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "port register $name has no clock arrival"
  }
  lappend arrivals [expr {($early + $late) / 2.0}]
}
if {[llength $arrivals] < 100} {
  error "only [llength $arrivals] port registers found"
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
set mean_ps [expr {[sta::time_ui_sta 1.0] * 1e12 * $mean}]
set out_file [open [file join $out bfc_part_$corner.latency] w]
puts $out_file [format "%.1f" $mean_ps]
close $out_file
puts [format "Abstract: %d port registers clocked at %.1f ps (%s)" [llength $arrivals] $mean_ps $corner]
