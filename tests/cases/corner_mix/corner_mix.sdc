# clk_core
create_clock -name clk_core -period 941.176 [get_ports clk_core]

# clk_half
create_generated_clock -name clk_half -source [get_ports clk_core] -divide_by 2 \
  [get_pins u_half_icg/GCLK]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_propagated_clock [all_clocks]

# mode
set_case_analysis 0 [get_ports test_enable]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay

# ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_input_delay -clock clk_core -max 375 [get_ports data_in]
set_input_delay -clock clk_core -min 0 [get_ports data_in]
set_output_delay -clock clk_half -max 850 [get_ports data_out]
set_output_delay -clock clk_half -min 0 [get_ports data_out]
set_load 4 [all_outputs]
