# ================================================================
# bfc_top.sdc - constraints of the small top
# ================================================================

create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_input_delay  -clock clk -max 400 [get_ports in_data*]
set_input_delay  -clock clk -min 0   [get_ports in_data*]
set_output_delay -clock clk -max 400 [get_ports out_data*]
set_output_delay -clock clk -min 0   [get_ports out_data*]
