source /opt/signoff/sdc.tcl

# clk_core
create_clock -name clk_core -period 941.176 [get_ports clk_core]

# clk_half and clk_quarter
# the divided clocks sit on the outputs of their clock gates, which pass every
# second or fourth core pulse, so each keeps the core high time
create_generated_clock -name clk_half -source [get_ports clk_core] -edges {1 2 5} \
  [get_pins {u_clock_control.u_half_link_gate.u_icg/GCLK
             u_clock_control.u_half_north_gate.u_icg/GCLK
             u_clock_control.u_half_south_gate.u_icg/GCLK}]
# clk_quarter clocks the result port registers
create_generated_clock -name clk_quarter -source [get_ports clk_core] -edges {1 2 9} \
  [get_pins u_clock_control.u_quarter_gate.u_icg/GCLK]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode
# test_mode low selects clk_core at the root multiplexer and leaves the divider gates to their enables
set_case_analysis 0 [get_ports test_mode]
# scan flops take their functional input
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The table macros have only a typical view, so their delay arcs and their
# setup and hold checks get 10 percent, each in the direction that tightens.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram7_256x32]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# crossing strobe
set core [at_mean_arrival clk_core]
set_input_delay {*}$core -max 375 [get_ports crossing_strobe]
set_input_delay {*}$core -min 0 [get_ports crossing_strobe]

# links
set half [at_mean_arrival clk_half]
set_input_delay {*}$half -max 750 [get_ports {link_data[*] link_marker[*]}]
set_input_delay {*}$half -min 0 [get_ports {link_data[*] link_marker[*]}]

# border rows
set_input_delay {*}$half -max 850 [get_ports {north_in[*] south_in[*]}]
set_input_delay {*}$half -min 0 [get_ports {north_in[*] south_in[*]}]
set_output_delay {*}$half -max 850 [get_ports {north_out[*] south_out[*]}]
set_output_delay {*}$half -min 0 [get_ports {north_out[*] south_out[*]}]

# results
set quarter [at_mean_arrival clk_quarter]
set_output_delay {*}$quarter -max 2070 [get_ports {result_data[*] result_valid result_first}]
set_output_delay {*}$quarter -min 0 [get_ports {result_data[*] result_valid result_first}]

# reset
# rst_n is asynchronous: its assertion must reach the three synchronizers and
# the output gates within one clk_quarter period, the 2070 ps result budget
# included, and release is left to the synchronizers, so hold is not checked
set_max_delay 3764.706 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# scan ports
# they are idle in this mode and get the crossing strobe's budget on clk_core,
# which keeps every port constrained
set_input_delay {*}$core -max 375 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 375 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
