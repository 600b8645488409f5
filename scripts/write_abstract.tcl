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

foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${suffix}_nldm_2*.lib*]] {
  if {[regexp {_(LVT|RVT|SLVT)_} $file]} {
    read_liberty $file
  }
}
foreach name {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128} {
  read_liberty $platform/lib/NLDM/$name.lib
}
read_db $database

# The port drivers belong to the top, so the view is written without them.
read_sdc [file join $root constraints bfc_part.func.sdc]
set_drive 0 [all_inputs]
source $platform/setRC.tcl
estimate_parasitics -placement

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $out bfc_part.lef]
}
write_timing_model -library_name bfc_part_$corner [file join $out bfc_part_$corner.lib]
