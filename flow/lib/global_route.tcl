source [file dirname [info script]]/common.tcl
source $::env(BLOCK_DIR)/clock.tcl
source $::env(BLOCK_DIR)/route.tcl

# one corner a session, as after the tree
set corner $::env(REPAIR_CORNER)
set stage $::env(REPAIR_TO)
set ::clock_tree_built 1

# A session in shift mode reads the sign-off's shift SDC as it stands, and
# only repairs hold. Its port budgets hang on the mean arrival of clk_scan at
# every register, which the tap registers on the clk_half branch follow by
# about 47 ps at SS, so route_11 met hold from link_data in func mode and
# missed it by up to 30.4 ps in shift mode, which no func session times.
#
# In the kit's Liberty the clock gates pass the clock only 'when' ENA or SE
# is high, and OpenSTA then passes no edge through a gate whose SE is held at
# 1, as test_mode holds it in shift mode: every register behind a gate would
# go untimed. The sign-off run times them, through its own copy of the
# sequential Liberty without those conditions. The session reads a copy of
# each sequential file with the conditions taken out, and stops if a file has
# none.
proc read_shift_corner {corner stage} {
  set dir $::build_dir/$stage/liberty
  file mkdir $dir
  define_corners $corner
  foreach lib [corner_libs $corner] {
    if {![string match *_SEQ_* [file tail $lib]]} {
      read_liberty -corner $corner $lib
      continue
    }
    set channel [open $lib]
    set text [read $channel]
    close $channel
    set count [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text]
    if {$count == 0} {
      error "$lib has no clock gate arc with the condition (ENA) + (!ENA * SE)"
    }
    set copy $dir/[file tail $lib]
    set channel [open $copy w]
    puts -nonewline $channel $text
    close $channel
    puts "$copy: $count clock gate conditions taken out"
    read_liberty -corner $corner $copy
  }
}

if {[info exists ::env(REPAIR_MODE)] && $::env(REPAIR_MODE) eq "shift"} {
  set mode shift
  read_shift_corner $corner $stage
  read_db [stage_db $::env(REPAIR_FROM)]
  read_sdc $::env(SHIFT_SDC)
  set_layer_parasitics
  set_dont_use $::dont_use
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
} else {
  set mode func
  open_stage $::env(REPAIR_FROM) $stage $corner
}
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
if {$mode eq "shift"} {
  read_sdc $::env(SHIFT_SDC)
  set_propagated_clock [all_clocks]
} else {
  reread_flow_sdc $stage
}
puts "\nat global route, $mode mode, $corner corner"
report_worst_slack -max
report_tns
report_worst_slack -min

proc reroute {name} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file ${::congestion}_$name.rpt
  estimate_parasitics -global_routing
}

if {$mode eq "shift"} {
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $route_hold_margin -setup_margin $setup_margin -max_buffer_percent 10
  set_dont_use $hold_cells
  reroute repair_hold
} elseif {$corner eq "slow"} {
  repair_design -slew_margin $route_slew_margin -cap_margin $cap_margin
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
  # FF gives some scan enable pins 5% more slew than SS (route_11: 340.9
  # against 323.9 ps at u_ring_crossbar.gen_table[2].link_hot[2]/SE), so
  # slew and capacitance are repaired here too, before hold
  repair_design -slew_margin $route_slew_margin -cap_margin $cap_margin
  reroute repair_design
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $route_hold_margin -setup_margin $setup_margin -max_buffer_percent 10
  set_dont_use $hold_cells
  reroute repair_hold
}

check_placement -verbose
puts "\nafter repair, $mode mode, $corner corner"
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
save_stage $stage
