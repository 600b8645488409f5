# ================================================================
# layout_boxes.tcl - die, macros and cells of a database as text
# ================================================================

# Usage: CHECK_DB=<.odb> BOX_FILE=<.txt> openroad -exit -no_init scripts/layout_boxes.tcl

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set out [open $::env(BOX_FILE) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE"} continue
  set box [$inst getBBox]
  set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}]
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
