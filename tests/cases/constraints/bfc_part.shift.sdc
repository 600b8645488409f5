# ================================================================
# bfc_part.shift.sdc - lane partition, scan shift mode
# ================================================================

# Times in ps and loads in fF, the units of the ASAP7 libraries.

# ----------------------------------------------------------------
# Clock
# ----------------------------------------------------------------

set period 10000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ----------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM views exist for the typical corner only, so their arcs take 10%.
set sram_cells [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64 */fakeram_256x128}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late  -cell_delay 1.10 $sram_cells

# ----------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------

# Shift holds scan_en and test_mode high, which opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------

# The top owns 35% of the cycle on every partition port, the partition 65%.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget  [expr {0.35 * $period}]

# West: input slice
set west_inputs  [get_ports in_* -filter "direction == input"]
set west_outputs [get_ports in_ready]
set_input_delay  {*}$outside -max $budget $west_inputs
set_input_delay  {*}$outside -min 0       $west_inputs
set_output_delay {*}$outside -max $budget $west_outputs
set_output_delay {*}$outside -min 0       $west_outputs

# East: histogram, codebook, outlier and chunk streams, status
set east_inputs  [get_ports {hist_* cb_* olr_* enc_*} -filter "direction == input"]
set east_outputs [get_ports {hist_* cb_* olr_* enc_* sts_*} -filter "direction == output"]
set_input_delay  {*}$outside -max $budget $east_inputs
set_input_delay  {*}$outside -min 0       $east_inputs
set_output_delay {*}$outside -max $budget $east_outputs
set_output_delay {*}$outside -min 0       $east_outputs

# South: reset and test
set south_inputs  [get_ports {rst_n test_mode scan_en scan_in*}]
set south_outputs [get_ports scan_out*]
set_input_delay  {*}$outside -max $budget $south_inputs
set_input_delay  {*}$outside -min 0       $south_inputs
set_output_delay {*}$outside -max $budget $south_outputs
set_output_delay {*}$outside -min 0       $south_outputs
