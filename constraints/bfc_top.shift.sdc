# ================================================================
# bfc_top.shift.sdc - top level, scan shift mode
# ================================================================

# Times in ps and loads in fF, the units of the ASAP7 libraries.

# ----------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------

# clk, fab_clk and reg_clk are mutually asynchronous. Their crossings are
# bounded below, never cut.
create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name fab_clk -period 10000 [get_ports fab_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM views exist for the typical corner only, so their arcs take 10%.
set sram_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x32 */fakeram7_256x256}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late  -cell_delay 1.10 $sram_cells

# ----------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------

# In shift the chip drives scan_en and test_mode high. scan_en is held at
# its port.
set_case_analysis 1 [get_ports scan_en]

# test_mode stays free at the clock gates' SE pins, because OpenSTA passes
# no clock edge through an ICG whose SE is held at 1 and would leave every
# register behind a gate untimed. It is held only at the other leaf cells
# on its net, the select logic of the three reset synchronizers' bypass,
# found through the buffers that the flow may add. The partitions' own
# gates stay free too.
set bypass_pins {}
set nets [get_nets test_mode]
while {[llength $nets]} {
  set loads [get_pins -of_objects $nets -filter "direction == input"]
  set nets {}
  foreach pin $loads {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_buffer]} {
      lappend nets {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    } elseif {![get_property $cell is_clock_gate] && ![get_property $cell is_macro]
              && ![get_property $cell is_hierarchical]} {
      lappend bypass_pins $pin
    }
  }
}
if {![llength $bypass_pins]} {
  error "no reset bypass logic found on test_mode"
}

# Reset synchronizers bypassed
set_case_analysis 1 $bypass_pins

# ----------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core     [at_mean_arrival clk]
set fabric   [at_mean_arrival fab_clk]
set register [at_mean_arrival reg_clk]

# Every port has 2.0 ns outside the block in shift.

# West: input stream
set_input_delay  {*}$core -max 2000 [get_ports in_* -filter "direction == input"]
set_input_delay  {*}$core -min 0   [get_ports in_* -filter "direction == input"]
set_output_delay {*}$core -max 2000 [get_ports in_ready]
set_output_delay {*}$core -min 0   [get_ports in_ready]

# East: output stream
set_input_delay  {*}$core -max 2000 [get_ports out_ready]
set_output_delay {*}$core -max 2000 [get_ports out_* -filter "direction == output"]
set_output_delay {*}$core -min 0   [get_ports out_* -filter "direction == output"]
set_input_delay  {*}$core -min 0   [get_ports out_ready]

# West and east: pass-through bus
set_input_delay  {*}$fabric -max 2000 [get_ports pt_in_*]
set_input_delay  {*}$fabric -min 0   [get_ports pt_in_*]
set_output_delay {*}$fabric -max 2000 [get_ports pt_out_*]
set_output_delay {*}$fabric -min 0   [get_ports pt_out_*]

# South: register port
set_input_delay  {*}$register -max 2000 [get_ports reg_* -filter "direction == input"]
set_input_delay  {*}$register -min 0    [get_ports reg_* -filter "direction == input"]
set_output_delay {*}$register -max 2000 [get_ports reg_* -filter "direction == output"]
set_output_delay {*}$register -min 0    [get_ports reg_* -filter "direction == output"]

# South: test. Chains 44-46 shift on fab_clk, 47 on reg_clk, and the others,
# the partitions' from 48 on, on clk. scan_en and test_mode reach every domain.
set core_bits {}
set chains [llength [get_ports scan_in*]]
for {set bit 0} {$bit < $chains} {incr bit} {
  if {$bit < 44 || $bit > 47} {
    lappend core_bits $bit
  }
}
set core_scan_in      [get_ports [lmap bit $core_bits {format {scan_in[%d]} $bit}]]
set core_scan_out     [get_ports [lmap bit $core_bits {format {scan_out[%d]} $bit}]]
set fabric_scan_in    [get_ports {scan_in[44] scan_in[45] scan_in[46]}]
set fabric_scan_out   [get_ports {scan_out[44] scan_out[45] scan_out[46]}]
set register_scan_in  [get_ports {scan_in[47]}]
set register_scan_out [get_ports {scan_out[47]}]
set test_controls     [get_ports {scan_en test_mode}]

set_input_delay  {*}$core     -max 2000 $core_scan_in
set_input_delay  {*}$core     -min 0   $core_scan_in
set_input_delay  {*}$fabric   -max 2000 $fabric_scan_in
set_input_delay  {*}$fabric   -min 0   $fabric_scan_in
set_input_delay  {*}$register -max 2000 $register_scan_in
set_input_delay  {*}$register -min 0   $register_scan_in
set_output_delay {*}$core     -max 2000 $core_scan_out
set_output_delay {*}$core     -min 0   $core_scan_out
set_output_delay {*}$fabric   -max 2000 $fabric_scan_out
set_output_delay {*}$fabric   -min 0   $fabric_scan_out
set_output_delay {*}$register -max 2000 $register_scan_out
set_output_delay {*}$register -min 0   $register_scan_out

set_input_delay  {*}$core     -max 2000 $test_controls
set_input_delay  {*}$core     -min 0   $test_controls
set_input_delay  {*}$fabric   -max 2000 $test_controls -add_delay
set_input_delay  {*}$fabric   -min 0   $test_controls -add_delay
set_input_delay  {*}$register -max 2000 $test_controls -add_delay
set_input_delay  {*}$register -min 0   $test_controls -add_delay

# ----------------------------------------------------------------
# Resets
# ----------------------------------------------------------------

# In shift the reset synchronizers are bypassed, so each reset pin is a
# plain input of its own domain.
set_input_delay {*}$core     -max 2000 [get_ports rst_n]
set_input_delay {*}$core     -min 0    [get_ports rst_n]
set_input_delay {*}$fabric   -max 2000 [get_ports fab_rst_n]
set_input_delay {*}$fabric   -min 0    [get_ports fab_rst_n]
set_input_delay {*}$register -max 2000 [get_ports reg_rst_n]
set_input_delay {*}$register -min 0    [get_ports reg_rst_n]

# ----------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------

# The register request crosses to clk as a toggle through bfc_sync, with
# address and data held stable until the answer toggle returns, and the
# answer crosses back the same way. Every path between the two domains is
# bounded to one core cycle, which is shorter than the two synchronizer
# stages that the held words wait for. Hold is not checked between them.
# The bound starts at the domains' registers only. From the clocks, it also
# took test_mode's copy in the other domain, whose 2,000 ps input delay
# alone exceeds it (-2,952 ps at the egress's gate enables); that copy is
# timed as an ordinary path of the two 10 ns clocks.
set_max_delay 1000 -ignore_clock_latency -from [all_registers -clock reg_clk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [all_registers -clock clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
