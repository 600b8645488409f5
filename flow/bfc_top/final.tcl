# ================================================================
# final.tcl - top level ahead of the final report
# ================================================================

# The mesh layers take the extraction rules' resistance, so that the drop
# analysis runs (PSM-0021 otherwise).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
