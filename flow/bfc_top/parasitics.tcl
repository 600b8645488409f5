# ================================================================
# parasitics.tcl - wire estimates of the top level
# ================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# Signal wires at M6 and M7
# The platform's signal estimate (32 ohm/um) is the average of the lower
# layers. The top's long nets cross the partitions, whose abstracts block
# M1 to M5, so they run on M6 and M7 (12 ohm/um). On the stock estimate,
# repair_design put a buffer every 50 um along the pass-through bus and the
# partitions' streams, and the legalizer moved each one off the partition
# into the nearest channel, so the buses zigzagged through the horizontal
# channel and the south band (runs/top-ninth-pass.rst).
set_wire_rc -signal -layers {M6 M7}
