source [file dirname [info script]]/common.tcl
source $::env(BLOCK_DIR)/clock.tcl

set ::clock_tree_built 1
open_stage cts_repair global_route
set_propagated_clock [all_clocks]
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

pin_access
global_route -congestion_iterations 50 -congestion_report_file $build_dir/global_route/congestion.rpt -verbose

estimate_parasitics -global_routing
puts "\nat global route"
report_worst_slack -max
report_tns
report_worst_slack -min

repair_design -slew_margin $slew_margin -cap_margin $cap_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/global_route/congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns $tns_end_percent
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_buffer_percent 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/global_route/congestion_repair_timing.rpt

check_placement -verbose
estimate_parasitics -global_routing
puts "\nafter repair"
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
save_stage global_route
write_guides $build_dir/global_route/$design.guide
