# ================================================================
# check_constraints.tcl - constraints against a placed design
# ================================================================

# Usage: CHECK_DB=<.odb> CHECK_LEVEL=bfc_part|bfc_top CHECK_MODE=func|shift|flow
#   [CHECK_SDC=<.sdc>] [CHECK_HANDOFF=1] [CHECK_LOG=<file>]
#   openroad -exit -no_init scripts/check_constraints.tcl
# flow reads the functional SDC as the flow does, with the test controls
# free. CHECK_HANDOFF=1 reads a hand-off SDC, which must stand alone.

set database $::env(CHECK_DB)
set level    $::env(CHECK_LEVEL)
set mode     $::env(CHECK_MODE)
set handoff  [expr {[info exists ::env(CHECK_HANDOFF)] && $::env(CHECK_HANDOFF)}]
set root     [file dirname [file dirname [file normalize [info script]]]]

source [file join $root scripts slow_libraries.tcl]
bfc_read_slow_libraries $root $level [file join [file dirname $database] .. bfc_part]
read_db $database

set failures {}
proc fail {text} {
  lappend ::failures $text
}

# ----------------------------------------------------------------
# Reading
# ----------------------------------------------------------------

set sdc [file join $root constraints $level.[expr {$mode eq "flow" ? "func" : $mode}].sdc]
if {[info exists ::env(CHECK_SDC)]} {
  set sdc [file normalize $::env(CHECK_SDC)]
}
set log [file join [file dirname $database] check_constraints.$mode.log]
if {[info exists ::env(CHECK_LOG)]} {
  set log $::env(CHECK_LOG)
}

# A hand-off SDC is read as a timer elsewhere reads it, so it may not lean
# on a file, a variable or an environment setting of this machine.
if {$handoff} {
  set file [open $sdc]
  set lines [split [read $file] "\n"]
  close $file
  foreach {pattern what} {
    {(^|[\s;\[\{])source\s} "sources a file"
    {\$}                     "reads a variable"
    {env\(}                  "tests the environment"
  } {
    set found {}
    set number 0
    foreach line $lines {
      incr number
      if {![regexp {^\s*#} $line] && [regexp $pattern $line]} {
        lappend found $number
      }
    }
    if {[llength $found] == 1} {
      fail "the SDC $what at line [lindex $found 0]"
    } elseif {[llength $found] > 1} {
      fail "the SDC $what at [llength $found] lines, the first line [lindex $found 0]"
    }
  }
  unset -nocomplain ::env(SIGNOFF_MODE)
} elseif {$mode eq "flow"} {
  unset -nocomplain ::env(SIGNOFF_MODE)
} else {
  set ::env(SIGNOFF_MODE) $mode
}

# A name that matches nothing is only a warning to the timer, so the
# session's report is read back.
sta::redirect_file_begin $log
if {[catch {read_sdc $sdc} message]} {
  puts "Error: $message"
}
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
sta::redirect_file_end

set file [open $log]
set text [read $file]
close $file
foreach line [split $text "\n"] {
  if {[regexp {^Error: (.*)$} $line -> message]} {
    fail "the SDC stops: $message"
  }
  if {[regexp {not found} $line]} {
    fail "a name matches nothing: $line"
  }
  if {[regexp {^Warning: There (?:is|are) (\d+) (.*)\.$} $line -> count what]} {
    fail "$count $what"
  }
}

# ----------------------------------------------------------------
# Case analysis
# ----------------------------------------------------------------

set held [dict get {func {scan_en 0 test_mode 0} shift {scan_en 1} flow {}} $mode]
dict for {port value} $held {
  set found [sta::pin_case_logic_value [sta::get_port_pin [get_ports $port]]]
  if {$found ne $value} {
    fail "$port is not held at $value"
  }
}

# OpenSTA drops the clock arc of a gate whose ENA or SE is constant 1.
set gates [get_cells * -filter "is_clock_gate == 1"]
set open_gates 0
foreach pin [get_pins -of_objects $gates -filter "direction == input"] {
  if {[get_property $pin lib_pin_name] in {ENA SE} && [sta::pin_sim_logic_value $pin] eq "1"} {
    incr open_gates
  }
}
if {$open_gates} {
  fail "$open_gates clock gate inputs held at 1, so the gates pass no clock edge"
}

# ----------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------

# Registers behind a clock gate, through the tree's buffers and inverters
set gated {}
set nets [get_nets -of_objects [get_pins -of_objects $gates -filter "direction == output"]]
while {[llength $nets]} {
  set loads [get_pins -of_objects $nets -filter "direction == input"]
  set nets {}
  foreach pin $loads {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      lappend nets {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    } elseif {[get_property $pin is_register_clock]} {
      dict set gated [get_full_name $cell] 1
    }
  }
}

# A data pin of a scan flop that carries no constant needs a check. SI
# shifts, so it needs setup and hold in shift and hold in the functional
# readings, whose setup from the chain ports is cut. D may lack one of the
# two at a crossing.
set flops [get_cells -of_objects [get_pins -of_objects [all_registers -edge_triggered -cells] -filter "name == SI"]]
set count {timed 0 gated 0 setup 0 hold 0 constant 0 untimed 0 chain 0}
set gated_flops 0
foreach cell $flops {
  set behind_gate [dict exists $gated [get_full_name $cell]]
  incr gated_flops $behind_gate
  foreach pin [get_pins -of_objects $cell -filter "name == D || name == SI"] {
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      dict incr count constant
      continue
    }
    set setup [expr {[get_property $pin slack_max] ne "INF"}]
    set hold  [expr {[get_property $pin slack_min] ne "INF"}]
    if {$setup && $hold} {
      dict incr count timed
      dict incr count gated $behind_gate
    } elseif {$setup} {
      dict incr count setup
    } elseif {$hold} {
      dict incr count hold
    } else {
      dict incr count untimed
    }
    if {[get_property $pin lib_pin_name] eq "SI" && !($hold && ($setup || $mode ne "shift"))} {
      dict incr count chain
    }
  }
}
puts [format "%s %s: %d endpoints, %d scan flops, %d of them behind %d clock gates" \
  $level $mode [sta::endpoint_count] [llength $flops] $gated_flops [llength $gates]]
puts [format "%s %s: scan flop data pins timed for setup and hold %d (behind gates %d), setup only %d, hold only %d, constant %d, untimed %d" \
  $level $mode {*}[lmap key {timed gated setup hold constant untimed} {dict get $count $key}]]
if {![llength $flops]} {
  fail "no scan flops, so the database has no chains to check"
}
if {[dict get $count untimed]} {
  fail "[dict get $count untimed] scan flop data pins untimed"
}
if {[dict get $count chain]} {
  fail "[dict get $count chain] SI pins not timed for [expr {$mode eq "shift" ? "both setup and hold" : "hold"}]"
}

# ----------------------------------------------------------------
# Chain ports
# ----------------------------------------------------------------

# Setup on the chain ports is timed in shift only.
set needed [dict get {func {slack_min} shift {slack_max slack_min} flow {slack_min}} $mode]
foreach property $needed {
  set untimed 0
  foreach port [get_ports {scan_in* scan_out*}] {
    if {[get_property $port $property] eq "INF"} {
      incr untimed
    }
  }
  if {$untimed} {
    fail "$untimed chain ports without a [dict get {slack_max setup slack_min hold} $property] path"
  }
}

# ----------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------

foreach text $failures {
  puts "FAIL $level $mode: $text"
}
if {[llength $failures]} {
  puts "Constraints $level $mode: FAIL"
  exit 1
}
puts "Constraints $level $mode: PASS"
