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

# West: input stream and pass-through in. Each partition's 96-bit slice
# enters beside the partition pins that it feeds, so that its wires run
# straight east through the ingress. In bit order from the edge's south
# end, slice 0 had entered beside the south-west partition and slice 2
# beside the north-west one, and their crossing overflowed the west
# column's vertical tracks (runs/top-twelfth-pass.rst). Slices 0 and 1 go
# bit by bit beside the north-west partition's input data pins, slices 2
# and 3 beside the south-west one's in the flipped order, and the handshake
# and marks between them at the horizontal channel, which holds the
# ingress's control.
source $::env(BFC_ROOT)/flow/bfc_top/rows.tcl
lassign [bfc_partition_grid] west_x east_x south_y north_y
set part [[ord::get_db] findMaster bfc_part]
set part_height [expr {[$part getHeight] / double($dbu)}]
proc bfc_pin_y {master name} {
  set box [lindex [[lindex [[$master findMTerm $name] getMPins] 0] getGeometry] 0]
  return [expr {([$box yMin] + [$box yMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
set slice_width [llength [lsearch -all -glob [lmap mterm [$part getMTerms] {$mterm getName}] {in_data\[*}]]
set first [bfc_pin_y $part {in_data[0]}]
set last  [bfc_pin_y $part "in_data\[[expr {$slice_width - 1}]\]"]

set north_slices {}
set south_slices {}
for {set bit 0} {$bit < $slice_width} {incr bit} {
  lappend north_slices "in_data\[$bit\]" "in_data\[[expr {$slice_width + $bit}]\]"
  set flipped [expr {$slice_width - 1 - $bit}]
  lappend south_slices "in_data\[[expr {2 * $slice_width + $flipped}]\]" "in_data\[[expr {3 * $slice_width + $flipped}]\]"
}
set pitch [expr {($last - $first) / ($slice_width - 1.0)}]
bfc_place_edge $south_slices west M4 \
  [expr {$south_y + $part_height - $last - $pitch / 2}] [expr {$south_y + $part_height - $first + $pitch / 2}]
bfc_place_edge $north_slices west M4 \
  [expr {$north_y + $first - $pitch / 2}] [expr {$north_y + $last + $pitch / 2}]
bfc_place_edge [bfc_ports {in_valid in_ready in_row_end in_tile_end}] west M4 \
  [expr {$north_y - 12.0}] $north_y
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
