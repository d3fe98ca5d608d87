source [file dirname [info script]]/common.tcl
source $::env(BLOCK_DIR)/clock.tcl

# port budgets now count from the built tree's mean arrival
set ::clock_tree_built 1
open_stage cts cts_repair
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

puts "\nafter the tree"
report_worst_slack -max
report_tns
report_worst_slack -min

repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns $tns_end_percent
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_buffer_percent 20

set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
puts "\nafter repair"
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
save_stage cts_repair
