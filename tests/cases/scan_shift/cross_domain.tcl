# ================================================================
# cross_domain.tcl - scan netlist with one flop on another clock
# ================================================================

# Usage: CASE_DB=<.odb> CASE_NETLIST=<.v> openroad -exit -no_init cross_domain.tcl
# The middle scan flop by name is clocked from the rst_n port, so its
# chain holds flops of two clock roots.

read_db $::env(CASE_DB)
set block [ord::get_db_block]

set names [lsort [lmap inst [$block getInsts] {
  expr {[string match SDFH* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
}]]
set victim [$block findInst [lindex $names [expr {[llength $names] / 2}]]]

[$victim findITerm CLK] disconnect
[$victim findITerm CLK] connect [[$block findBTerm rst_n] getNet]
puts "Moved: CLK of [$victim getName] to rst_n"

write_verilog $::env(CASE_NETLIST)
