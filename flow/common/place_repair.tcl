# ================================================================
# place_repair.tcl - setup repair after detailed placement
# ================================================================

# Setup is repaired on the placed design, ahead of the clock tree, so that
# the placed database shows what the netlist can reach.
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -skip_last_gasp
detailed_placement

# Cells added by repair come without supply connections.
global_connect
