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

# Incremental routes that may end with overflow
# The flow's incremental routes after each repair carry no
# -allow_congestion, so the stage stopped on the overflow that the first
# route leaves to the detailed router (GRT-0116).
if {[info commands bfc_stock_global_route] eq ""} {
  rename global_route bfc_stock_global_route
  proc global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    bfc_stock_global_route {*}$args
  }
}
