# ================================================================
# slow_libraries.tcl - slow-corner Liberty of a level
# ================================================================

# Cells of every threshold flavour, the level's macros as its flow
# configuration lists them, and for the top the partition's slow view.
proc bfc_read_slow_libraries {root level part_views} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib*]] {
    if {[regexp {_(LVT|RVT|SLVT)_SS_} $file]} {
      read_liberty $file
    }
  }

  set file [open [file join $root flow $level config.mk]]
  set config [read $file]
  close $file
  foreach {- name} [regexp -all -inline {lib/NLDM/(\w+)\.lib} $config] {
    read_liberty $platform/lib/NLDM/$name.lib
  }

  if {$level eq "bfc_top"} {
    read_liberty [file join $part_views bfc_part_slow.lib]
  }
}
