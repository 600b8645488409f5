# ================================================================
# write_handoff.tcl - top level abstract, timing view and SPEF
# ================================================================

# Usage: CHECK_DB=<top .odb> HANDOFF_CORNER=slow|typical|fast HANDOFF_DIR=<folder>
#   HANDOFF_NAME=<revision> HANDOFF_PART_VIEWS=<partition views> FLOW_HOME=<flow>
#   openroad -exit -no_init scripts/write_handoff.tcl
# One corner a session, as for the partition's views
# (scripts/write_abstract.tcl). The functional SDC of the hand-off,
# written by scripts/write_handoff_sdc.tcl, must be in HANDOFF_DIR.

set database $::env(CHECK_DB)
set corner   $::env(HANDOFF_CORNER)
set out      $::env(HANDOFF_DIR)
set name     $::env(HANDOFF_NAME)
set platform $::env(FLOW_HOME)/platforms/asap7
set suffix   [dict get {slow SS typical TT fast FF} $corner]

# Libraries of the corner
foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${suffix}_nldm_2*.lib*]] {
  if {[regexp {_(LVT|RVT|SLVT)_} $file]} {
    read_liberty $file
  }
}
foreach macro {fakeregfile_128x64 fakeram7_256x32 fakeram7_256x256} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_liberty $::env(HANDOFF_PART_VIEWS)/bfc_part_$corner.lib
read_db $database

# Constraints without port drivers
# The integrator's drivers take their place. The functional mode is the
# hand-off's own, with scan_en and test_mode held low.
set sdc_in [open [file join $out $name.func.sdc]]
set kept {}
set dropped 0
foreach line [split [read $sdc_in] "\n"] {
  if {[string match "set_driving_cell *" [string trim $line]]} {
    incr dropped
    continue
  }
  lappend kept $line
}
close $sdc_in
if {$dropped == 0} {
  error "no set_driving_cell line found to drop: the SDC has changed"
}
set sdc_copy [file join $out $name.abstract.sdc]
set sdc_out [open $sdc_copy w]
puts $sdc_out [join $kept "\n"]
close $sdc_out
read_sdc $sdc_copy
set_propagated_clock [all_clocks]

# Parasitics
# Timed from the extraction written out and read back, as sign-off reads
# it. The platform has one set of extraction rules, so the SPEF of every
# corner holds the same values.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file join $out ${name}_$corner.spef]
write_spef $spef
read_spef $spef
puts "Handoff: $name $corner parasitics extracted into $spef"

# Views
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $out $name.lef]
}
set lib [file join $out ${name}_$corner.lib]
write_timing_model -library_name ${name}_$corner $lib

# The SRAM models exist for the typical corner only.
if {$corner ne "typical"} {
  set in [open $lib]
  set text [read $in]
  close $in
  set lib_out [open $lib w]
  puts $lib_out "/* Estimate: the SRAM arcs in this $corner view come from their typical models, derated by 10%. */"
  puts -nonewline $lib_out $text
  close $lib_out
}
puts "Handoff: $name $corner view written to $lib"
