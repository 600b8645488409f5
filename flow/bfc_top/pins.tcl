# ================================================================
# pins.tcl - pin placement of the top level
# ================================================================

source $::env(BFC_ROOT)/flow/common/pins.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set width  [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]

# West and east pins stay below the north strip (6% of the height), so
# that the narrower revision keeps every one of them. Streams take M4 and
# the pass-through bus M6, each spread over the same span.
set low  [expr {0.02 * $height}]
set high [expr {0.92 * $height}]

# West: input stream and pass-through in. The handshake and marks sit
# between the two halves of the data, beside the horizontal channel that
# holds the ingress's control. At the bottom of the edge, in_valid was
# 330 um from in_ready and 400 um from the registers it feeds.
set data [bfc_ports in_data*]
set half [expr {[llength $data] / 2}]
set west [concat [lrange $data 0 [expr {$half - 1}]] \
  [bfc_ports {in_valid in_ready in_row_end in_tile_end}] [lrange $data $half end]]
bfc_place_edge $west west M4 $low $high
bfc_place_edge [bfc_ports {pt_in_valid pt_in_data*}] west M6 $low $high

# East: output stream and pass-through out, the handshake between the
# data's halves, beside the egress
set data [bfc_ports out_data*]
set half [expr {[llength $data] / 2}]
set east [concat [lrange $data 0 [expr {$half - 1}]] \
  [bfc_ports {out_valid out_ready out_tile_end}] [lrange $data $half end]]
bfc_place_edge $east east M4 $low $high
bfc_place_edge [bfc_ports {pt_out_valid pt_out_data*}] east M6 $low $high

# South: core and fabric clocks and resets in the middle, where the trunks
# enter, test to the west, and the register port with its own clock and
# reset at the east end under bfc_regs. The port stays inside the east
# column's span, since from under the south-east partition its wires ran
# along the band there and overflowed it. reg_rst_n reaches reg_ack
# through one gate, so it stays beside it.
bfc_place_edge [bfc_ports {scan_in* scan_en test_mode scan_out*}] south M5 \
  [expr {0.05 * $width}] [expr {0.45 * $width}]
bfc_place_edge [bfc_ports {fab_rst_n fab_clk rst_n clk}] south M7 \
  [expr {0.47 * $width}] [expr {0.53 * $width}]
bfc_place_edge [bfc_ports {reg_clk reg_rst_n}] south M7 \
  [expr {0.875 * $width}] [expr {0.885 * $width}]
bfc_place_edge [bfc_ports {reg_req reg_write reg_addr* reg_wdata* reg_ack reg_error reg_rdata*}] south M5 \
  [expr {0.89 * $width}] [expr {0.99 * $width}]

# Every port must have a place
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no pin side"
  }
}
