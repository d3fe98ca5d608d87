source [file dirname [info script]]/common.tcl
source $::env(BLOCK_DIR)/clock.tcl
source $::env(BLOCK_DIR)/route.tcl

# one corner a session, as after the tree
set corner $::env(REPAIR_CORNER)
set stage $::env(REPAIR_TO)
set ::clock_tree_built 1
open_stage $::env(REPAIR_FROM) $stage $corner
set_propagated_clock [all_clocks]
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set congestion $build_dir/$stage/congestion

# The first session routes the block. The later ones take its routes from
# the database, so every corner is repaired on the routes that the detailed
# router follows: slew, capacitance and setup at SS, hold at FF, then setup
# again at SS for what the hold repair cost.
set routed_before [grt::have_routes]
if {!$routed_before} {
  # The tree builder gives clock nets double spacing; with it the router
  # kept a few gcells one track over through 50 rounds, and without it none.
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }
  global_route -congestion_iterations 50 -congestion_report_file $congestion.rpt -verbose
}
estimate_parasitics -global_routing
reread_flow_sdc $stage
puts "\nat global route, $corner corner"
report_worst_slack -max
report_tns
report_worst_slack -min

proc reroute {name} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file ${::congestion}_$name.rpt
  estimate_parasitics -global_routing
}

if {$corner eq "slow"} {
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  reroute repair_design
  repair_timing -setup -setup_margin $route_setup_margin -repair_tns $tns_end_percent
  reroute repair_timing

  # the last session also repairs hold at SS, which the routed clock wires
  # leave up to 100 ps short on paths that FF does not cover
  if {$routed_before} {
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_buffer_percent 10
    set_dont_use $hold_cells
    reroute repair_hold
  }
} else {
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $route_hold_margin -setup_margin $setup_margin -max_buffer_percent 10
  set_dont_use $hold_cells
  reroute repair_hold
}

check_placement -verbose
puts "\nafter repair, $corner corner"
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
save_stage $stage
