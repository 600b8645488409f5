# ================================================================
# route.tcl - ahead of global routing
# ================================================================

source $::env(BFC_ROOT)/flow/common/legalize.tcl

# Clock nets without non-default rules
# The tree builder gives its upper nets double spacing. Where overflow is
# left after the extra iterations, global routing takes the rule off one
# such net and starts the iterations again; on the partition it had done
# that for 6 of 46 nets in 75 minutes. The rules go before routing starts.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "Route: non-default rules taken off $cleared clock nets"
