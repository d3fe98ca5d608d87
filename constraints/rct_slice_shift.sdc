source /opt/signoff/sdc.tcl

# clk_scan
create_clock -name clk_scan -period 10000 [get_ports clk_scan]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode
# test_mode high selects clk_scan at the root multiplexer, opens the divider
# gates and holds the reset synchronizers inactive
set_case_analysis 1 [get_ports test_mode]
# every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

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

# scan and data ports
# the tester drives and samples every data port on clk_scan and takes 3 ns of
# the 10 ns period on each side, which leaves the block 4 ns
set scan [at_mean_arrival clk_scan]
set data_inputs [get_ports {crossing_strobe link_data[*] link_marker[*] north_in[*] south_in[*] scan_in[*]}]
set data_outputs [get_ports {north_out[*] south_out[*] result_data[*] result_valid result_first scan_out[*]}]
set_input_delay {*}$scan -max 3000 $data_inputs
set_input_delay {*}$scan -min 0 $data_inputs
set_output_delay {*}$scan -max 3000 $data_outputs
set_output_delay {*}$scan -min 0 $data_outputs

# reset
# rst_n is asynchronous and here reaches only the synchronizers, whose outputs
# test_mode holds inactive; it keeps the functional bound, and release needs
# no hold check
set_max_delay 3764.706 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
