# After the SS ECO every net is routed again in a session of its own, from
# the global routes and with no wire kept. Routing only the changed nets
# failed both ways on route_10: the router's own session kept 8 shorts
# through four rounds and left 407 neighbours without a wire, and a new
# session, with the other nets' wires fixed, still had 383 violations after
# 7 passes or stopped on a pin without access (DRT-1231), most likely as
# those wires closed the pin in. The first detailed routing of route_10
# took 55 minutes at 14 threads.
source [file dirname [info script]]/common.tcl
source $::env(BLOCK_DIR)/clock.tcl
source $::env(BLOCK_DIR)/route.tcl
set ::clock_tree_built 1
set from $::env(ECO_FROM)
set stage $::env(ECO_TO)
file mkdir $build_dir/$stage
open_stage $from $stage slow
set block [ord::get_db_block]
source [file dirname [info script]]/route_nets.tcl

# every guide, no wire
foreach net [$block getNets] {
  $net clearGuides
}
read_guides $build_dir/$from/all.guide
set count 0
foreach net [$block getNets] {
  if {![routed_net $net]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    if {![llength [$net getGuides]]} {
      error "net [$net getName] has no guide in $build_dir/$from/all.guide"
    }
    incr count
  }
}
puts "routing $count nets"

detailed_route -output_drc $build_dir/$stage/route_drc.rpt -drc_report_iter_step 4 \
  -droute_end_iter 64 -verbose 1
set left [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $build_dir/$stage/antenna.rpt]
set routed [design_is_routed -verbose]
save_stage $stage
if {$left || $antennas || !$routed} {
  error "$left router and $antennas antenna violations remain, every net routed: $routed"
}
