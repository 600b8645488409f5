# ================================================================
# break_chain.tcl - scan netlist with one chain cut
# ================================================================

# Usage: CASE_DB=<.odb> CASE_NETLIST=<.v> openroad -exit -no_init break_chain.tcl
# The middle scan flop by name loses its SI, so its chain breaks there and
# the flops behind it fall off the chains.

read_db $::env(CASE_DB)
set block [ord::get_db_block]

set names [lsort [lmap inst [$block getInsts] {
  expr {[string match SDFH* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
}]]
set victim [$block findInst [lindex $names [expr {[llength $names] / 2}]]]
[$victim findITerm SI] disconnect
puts "Cut: SI of [$victim getName]"

write_verilog $::env(CASE_NETLIST)
