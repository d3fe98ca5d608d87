# setup and slew at SS on parasitics extracted from the routing, in the
# detailed router's session; hold at FF was repaired on the global routes
set stage eco
file mkdir $build_dir/$stage
set corner slow
set_propagated_clock [all_clocks]
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# the timer reads extracted parasitics only from SPEF; nets that repair
# changes then fall back to wire load models (EST-0027) until the end
define_process_corner -ext_model_index 0 X
proc extract {name} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  set spef $::build_dir/$::stage/${::design}_$name.spef
  write_spef $spef
  read_spef $spef
}

proc report_stage {title} {
  puts "\n$title, $::corner corner"
  report_worst_slack -max
  report_tns
  report_worst_slack -min
  report_tns -min
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

proc cell_states {} {
  set states [dict create]
  foreach inst [$::block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $states
}

proc net_pins {} {
  set pins [dict create]
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set names [lmap iterm [$net getITerms] { $iterm getName }]
    dict set pins [$net getName] [lsort [concat $names [lmap bterm [$net getBTerms] { $bterm getName }]]]
  }
  return $pins
}

extract routed
report_stage "after detailed routing"
set before [cell_states]
set pins_before [net_pins]

global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns $tns_end_percent

# only new and resized cells move in legalization
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# the wires of every net on a new, resized or moved cell, or with other
# pins than before, are routed anew
set after [cell_states]
set touched [dict create]
dict for {name pins} [net_pins] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set touched $name [$block findNet $name]
  }
}
dict for {name state} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $state} {
    continue
  }
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "cells [dict size $before] before, [dict size $after] after, [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $build_dir/$stage/congestion.rpt

detailed_route -output_drc $build_dir/$stage/route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $build_dir/$stage/antenna.rpt
if {![design_is_routed]} {
  error "unrouted nets remain"
}

extract repaired
report_stage "after repair"
report_design_area
save_stage $stage
