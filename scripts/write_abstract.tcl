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
if {$routed} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  puts "Abstract: $corner view from extracted parasitics, clock tree $tree"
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
