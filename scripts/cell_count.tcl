# ================================================================
# cell_count.tcl - synthesized cells against the estimate
# ================================================================

# Reads Yosys's stat report and prints the design's cells, buffers and
# ties aside, against the estimate given on the command line.
lassign $argv report estimate

set file [open $report]
set text [read $file]
close $file

# The last table is the whole design, with kept modules counted in.
set start [string last "=== design hierarchy ===" $text]
if {$start < 0} {
  set start 0
}
set cells 0
set cell_area 0.0
set buffers 0
set macros 0.0
foreach line [split [string range $text $start end] "\n"] {
  if {![regexp {^\s+(\d+)\s+([-+.\dE]+)\s+(\S+)\s*$} $line -> count area cell]} continue
  if {[string match *_ASAP7_75t_* $cell]} {
    if {[regexp {^(BUF|TIE|HB)} $cell]} {
      incr buffers $count
    } else {
      incr cells $count
    }
    set cell_area [expr {$cell_area + $area}]
  } elseif {[string match fake* $cell]} {
    set macros [expr {$macros + $area}]
  }
}
puts [format "Cells %d against the estimate of %d (%.0f%%), %d buffers and ties" \
  $cells $estimate [expr {100.0 * $cells / $estimate}] $buffers]
puts [format "Cell area %.1f um2, %.3f um2 a cell, macros %.1f um2" \
  $cell_area [expr {$cell_area / ($cells + $buffers)}] $macros]
