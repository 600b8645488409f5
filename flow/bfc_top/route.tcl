# ================================================================
# route.tcl - ahead of the top's global routing
# ================================================================
#
# The shared steps (clock nets' rules, incremental routes that may end
# with overflow) come first.
source $::env(BFC_ROOT)/flow/common/route.tcl

# M6 reserve
# The platform keeps back a quarter of every layer's tracks for the detailed
# router's pin access and vias. M6 holds no pin of the top: over the
# partitions, where M1 to M5 are the partition's, it carries only straight
# wires with no vias below them, and elsewhere it passes vias from M7 down.
# On the sixteenth pass the whole of the top's overflow (1,053 units of
# 1,259 on M6, at most 2 over a gcell's 1 to 3 tracks) was horizontal over
# the east partitions, where the west partitions' east buses, the broadcast
# buses to the west partitions and the pass-through bus cross
# (runs/top-clock-spine.rst section 5). M6 therefore keeps a tenth of its
# tracks back, and the layers with pins keep the quarter.
# A reserve by region (set_global_routing_region_adjustment) was tried
# first, a quarter outside the partitions and 5% over them: on the
# sixteenth pass's database a region adjustment of 0.5 gave M6 4.9 times
# its tracks (GRT resource table, -392% reduction), so it is not used.
set_global_routing_layer_adjustment M6 0.10
puts "Route: M6 keeps 10% of its tracks back, the other layers the platform's 25%"

# Negotiation rounds
# With 10 extra rounds (the flow's GLOBAL_ROUTE_ARGS) the seventeenth pass's
# overflow fell from 10,134 units after the fifth round to 2,318 after the
# tenth and 1,404 at the end, nearly all of it one wire over a gcell of 3
# tracks; 432 units lay on one gcell row at y 53 um, where four bits of
# an input slice (beat_data) run straight from the ingress in the west
# column over the south-west partition to the south-east partition's pins. The rounds are raised to 40 here, where the stage's
# own inputs hold them.
if {![regsub -- {-congestion_iterations \d+} $::env(GLOBAL_ROUTE_ARGS) {-congestion_iterations 40} args]} {
  error "route.tcl: GLOBAL_ROUTE_ARGS has no -congestion_iterations"
}
set ::env(GLOBAL_ROUTE_ARGS) $args
puts "Route: global routing with $::env(GLOBAL_ROUTE_ARGS)"
