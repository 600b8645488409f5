# ================================================================
# check_constraints.tcl - constraints against a placed design
# ================================================================

# Usage: CHECK_DB=<.odb> CHECK_LEVEL=bfc_part|bfc_top CHECK_MODE=func|shift
#   openroad -exit -no_init scripts/check_constraints.tcl
# Reads the mode's SDC as sign-off does (test controls held) and fails on a
# name that matches nothing, an unconstrained endpoint, an unclocked
# register or a loop.

set database $::env(CHECK_DB)
set level    $::env(CHECK_LEVEL)
set mode     $::env(CHECK_MODE)
set root     [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/asap7

# Slow libraries of every flavour, and the macros that the level uses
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
  read_liberty [file join [file dirname $database] .. bfc_part bfc_part_slow.lib]
}
read_db $database

set ::env(SIGNOFF_MODE) $mode
set sdc [file join $root constraints $level.$mode.sdc]
set log [file join [file dirname $database] check_constraints.$mode.log]

# A name that matches nothing is only a warning to the timer, so the
# session's report is read back. In shift, OpenSTA passes no edge through a
# clock gate whose test enable is held high, so the registers behind the
# gates look unclocked there. Sign-off times them, and only names and loops
# are checked in that mode.
sta::redirect_file_begin $log
read_sdc $sdc
if {$mode eq "func"} {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
} else {
  check_setup -verbose -loops -generated_clocks
}
sta::redirect_file_end

set file [open $log]
set text [read $file]
close $file
set unmatched [regexp -all -line {not found} $text]
set problems 0
foreach line [split $text "\n"] {
  if {[regexp {^Warning: There (?:is|are) (\d+) (.*)\.$} $line -> count what]} {
    puts "$mode: $count $what"
    incr problems $count
  }
}
puts [format "%s: %d names matching nothing, %d setup problems" $mode $unmatched $problems]
if {$unmatched || $problems} {
  puts "Constraints $mode: FAIL"
  exit 1
}
puts "Constraints $mode: PASS"
