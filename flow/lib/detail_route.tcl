source [file dirname [info script]]/common.tcl
source $::env(BLOCK_DIR)/clock.tcl
source $::env(BLOCK_DIR)/route.tcl

set ::clock_tree_built 1
open_stage global_route detail_route slow

detailed_route -output_drc $build_dir/detail_route/route_drc.rpt -drc_report_iter_step 4 \
  -droute_end_iter 64 -verbose 1
check_antennas -report_file $build_dir/detail_route/antenna.rpt

if {![design_is_routed]} {
  error "unrouted nets remain"
}
save_stage detail_route

# the ECO at SS runs in this session, on the database just saved
set eco_corner slow
set eco_from detail_route
set eco_to eco_slow
source [file dirname [info script]]/eco.tcl
