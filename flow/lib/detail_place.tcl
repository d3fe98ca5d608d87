source [file dirname [info script]]/common.tcl
open_stage scan_stitch detail_place

set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area
save_stage detail_place
