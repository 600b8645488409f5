# ================================================================
# hold_enable.tcl - scan netlist with one flop out of shift
# ================================================================

# Usage: CASE_DB=<.odb> CASE_NETLIST=<.v> openroad -exit -no_init hold_enable.tcl
# The middle scan flop by name gets its SE from a tie-low cell. The chain
# still traces whole, so only the shift simulation can see the fault.

read_db $::env(CASE_DB)
set block [ord::get_db_block]

set names [lsort [lmap inst [$block getInsts] {
  expr {[string match SDFH* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
}]]
set victim [$block findInst [lindex $names [expr {[llength $names] / 2}]]]

set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] case_scan_enable_tie]
set net [odb::dbNet_create $block case_scan_enable_low]
[$victim findITerm SE] disconnect
[$victim findITerm SE] connect $net
[$tie findITerm L] connect $net
puts "Held: SE of [$victim getName] tied low"

write_verilog $::env(CASE_NETLIST)
