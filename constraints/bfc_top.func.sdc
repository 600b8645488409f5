# ================================================================
# bfc_top.func.sdc - top level, functional mode
# ================================================================

# Times in ps and loads in fF, the units of the ASAP7 libraries.

# ----------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------

# clk, fab_clk and reg_clk are mutually asynchronous. Their crossings are
# bounded below, never cut.
create_clock -name clk     -period 1000 [get_ports clk]
create_clock -name fab_clk -period 1000 [get_ports fab_clk]
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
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

# Sign-off holds scan_en and test_mode low here. The flow leaves them free,
# so that the shift paths get hold repair from this file too.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} else {
  # In the flow, setup at the functional clock from the test controls is
  # not a real path, because they change only between modes. Hold stays,
  # for the shift paths.
  set_false_path -setup -from [get_ports {scan_en test_mode}]
}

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

# West: input stream, DMA engine adjacent
set_input_delay  {*}$core -max 400 [get_ports in_* -filter "direction == input"]
set_input_delay  {*}$core -min 0   [get_ports in_* -filter "direction == input"]
set_output_delay {*}$core -max 400 [get_ports in_ready]
set_output_delay {*}$core -min 0   [get_ports in_ready]

# East: output stream, memory write path
set_input_delay  {*}$core -max 500 [get_ports out_ready]
set_output_delay {*}$core -max 500 [get_ports out_* -filter "direction == output"]
set_output_delay {*}$core -min 0   [get_ports out_* -filter "direction == output"]
set_input_delay  {*}$core -min 0   [get_ports out_ready]

# West and east: pass-through bus
set_input_delay  {*}$fabric -max 550 [get_ports pt_in_*]
set_input_delay  {*}$fabric -min 0   [get_ports pt_in_*]
set_output_delay {*}$fabric -max 550 [get_ports pt_out_*]
set_output_delay {*}$fabric -min 0   [get_ports pt_out_*]

# South: register port
set_input_delay  {*}$register -max 1600 [get_ports reg_* -filter "direction == input"]
set_input_delay  {*}$register -min 0    [get_ports reg_* -filter "direction == input"]
set_output_delay {*}$register -max 1600 [get_ports reg_* -filter "direction == output"]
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

set_input_delay  {*}$core     -max 500 $core_scan_in
set_input_delay  {*}$core     -min 0   $core_scan_in
set_input_delay  {*}$fabric   -max 500 $fabric_scan_in
set_input_delay  {*}$fabric   -min 0   $fabric_scan_in
set_input_delay  {*}$register -max 500 $register_scan_in
set_input_delay  {*}$register -min 0   $register_scan_in
set_output_delay {*}$core     -max 500 $core_scan_out
set_output_delay {*}$core     -min 0   $core_scan_out
set_output_delay {*}$fabric   -max 500 $fabric_scan_out
set_output_delay {*}$fabric   -min 0   $fabric_scan_out
set_output_delay {*}$register -max 500 $register_scan_out
set_output_delay {*}$register -min 0   $register_scan_out

# In func, scan_en is held low, so no scan_in bit reaches a register and
# scan_out carries nothing that the chip uses. The partitions' views keep
# their scan pins' checks whatever scan_en is, so the chain ports are cut
# for setup, which shift times at 10 ns. Their hold paths are the same in
# both modes and stay, so that the flow repairs hold from scan_in into each
# chain's first flop and from each chain's last flop into scan_out.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]

set_input_delay  {*}$core     -max 500 $test_controls
set_input_delay  {*}$core     -min 0   $test_controls
set_input_delay  {*}$fabric   -max 500 $test_controls -add_delay
set_input_delay  {*}$fabric   -min 0   $test_controls -add_delay
set_input_delay  {*}$register -max 500 $test_controls -add_delay
set_input_delay  {*}$register -min 0   $test_controls -add_delay

# ----------------------------------------------------------------
# Resets
# ----------------------------------------------------------------

# rst_n and fab_rst_n assert asynchronously. Their paths into the
# synchronizers and into the handshake outputs (in_ready, out_valid) are
# bounded to one core cycle, and hold is not checked against a pin that has
# no clock.
set reset_pins [get_ports {rst_n fab_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins

# reg_rst_n is not in that list. It carries the register port's budget on
# reg_clk (above), so its paths are timed as clocked ones: recovery and
# removal at its synchronizer, and the register port's cycle into reg_ack.
# A one-cycle bound on top of the 1.6 ns budgets at both ends could not be
# met by any path.

# ----------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------

# The register request crosses to clk as a toggle through bfc_sync, with
# address and data held stable until the answer toggle returns, and the
# answer crosses back the same way. Every path between the two domains is
# bounded to one core cycle, which is shorter than the two synchronizer
# stages that the held words wait for. Hold is not checked between them.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
