# ================================================================
# write_handoff_sdc.tcl - one mode's constraints for the hand-off
# ================================================================

# Usage: CHECK_DB=<final .odb> HANDOFF_LEVEL=bfc_part|bfc_top HANDOFF_MODE=func|shift
#   HANDOFF_SDC=<output> [HANDOFF_PART_VIEWS=<partition views>] FLOW_HOME=<flow>
#   openroad -exit -no_init scripts/write_handoff_sdc.tcl

set database $::env(CHECK_DB)
set level    $::env(HANDOFF_LEVEL)
set mode     $::env(HANDOFF_MODE)
set out      $::env(HANDOFF_SDC)
set root     [file dirname [file dirname [file normalize [info script]]]]
set views    [expr {$level eq "bfc_top" ? $::env(HANDOFF_PART_VIEWS) : ""}]

source [file join $root scripts slow_libraries.tcl]
bfc_read_slow_libraries $root $level $views
read_db $database

# The mode's constraints as sign-off reads them, with the clocks ideal.
# The timer writes them back with every variable, loop and test of the
# environment resolved, each port budget as a number against its clock's
# edge, and the reset bypass pins of the top's shift mode by name.
set ::env(SIGNOFF_MODE) $mode
read_sdc [file join $root constraints $level.$mode.sdc]
set written $out.written
write_sdc -no_timestamp $written

set file [open $written]
set text [read $file]
close $file
file delete $written

set file [open $out w]
puts $file "# $level, $mode mode, written from the constraints of the block's sign-off."
puts $file "# Port budgets count from the ideal clock edge. Sign-off propagates the clocks"
puts $file "# and counts them from the mean clock arrival at the registers."
puts -nonewline $file $text
close $file
puts "Handoff: $level $mode constraints written to $out"
