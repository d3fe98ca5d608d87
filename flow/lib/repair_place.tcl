source [file dirname [info script]]/common.tcl
open_stage detail_place place
estimate_parasitics -placement

puts "\nbefore repair"
report_worst_slack -max
report_tns
report_worst_slack -min

repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns $tns_end_percent -verbose

# hold is reported here and repaired once the clock tree is built, since ideal
# clocks say little about it
set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
puts "\nafter repair"
report_worst_slack -max
report_tns
report_worst_slack -min
report_design_area
save_stage place
