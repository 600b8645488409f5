# ================================================================
# route.tcl - lane partition ahead of global routing
# ================================================================

source $::env(BFC_ROOT)/flow/common/route.tcl

# Repair after global routing keeps its buffers
# Its setup repair removed 33 buffers, hold buffers among them, and the
# hold repair that followed started from -107.9 ps at 593 endpoints and
# ran for over an hour (runs/part-relayout.rst).
set ::env(SKIP_BUFFER_REMOVAL) 1
