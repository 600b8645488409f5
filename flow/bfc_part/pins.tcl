# ================================================================
# pins.tcl - pin placement of the lane partition
# ================================================================

source $::env(BFC_ROOT)/flow/common/pins.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set width  [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]

# West: the input slice, into the quantizers, between the histograms in
# the south-west and north-west corners (floorplan.tcl)
set west [bfc_ports {in_valid in_row_end in_tile_end in_beat* in_scale* in_data* in_ready}]
bfc_place_edge $west west M4 [expr {0.24 * $height}] [expr {0.74 * $height}]

# East: chunks beside the encoder at the south end, codebook words at the
# north end below the codebook row, the other streams between them
set east [bfc_ports {enc_* olr_* sts_* hist_* cb_*}]
bfc_place_edge $east east M4 [expr {0.04 * $height}] [expr {0.72 * $height}]

# South: clock, reset and test, below the west logic
set south [bfc_ports {scan_in* test_mode scan_en rst_n clk scan_out*}]
bfc_place_edge $south south M5 [expr {0.02 * $width}] [expr {0.17 * $width}]

# Every port must have a place
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no pin side"
  }
}
