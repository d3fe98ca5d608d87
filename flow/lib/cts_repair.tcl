source [file dirname [info script]]/common.tcl
source $::env(BLOCK_DIR)/clock.tcl

# One corner a session: with both loaded, the divided clocks take the slow
# latency up to their gates at the fast corner too, and hold repair then
# chases misses of 200 ps that no single corner has. The slow pass repairs
# setup and hold, the fast pass hold alone.
set corner $::env(REPAIR_CORNER)
set ::clock_tree_built 1
open_stage $::env(REPAIR_FROM) $::env(REPAIR_TO) $corner
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
reread_flow_sdc $::env(REPAIR_TO)

puts "\nafter the tree, $corner corner"
report_worst_slack -max
report_tns
report_worst_slack -min

if {$corner eq "slow"} {
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  repair_timing -setup -setup_margin $setup_margin -repair_tns $tns_end_percent
}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_buffer_percent 10
set_dont_use $hold_cells

set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
puts "\nafter repair, $corner corner"
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
save_stage $::env(REPAIR_TO)
