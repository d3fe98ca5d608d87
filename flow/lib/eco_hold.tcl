# FF hold repair on the routed block, then a routing of every net in this
# new session. A routing of the changed nets alone, with the other nets'
# guides cleared, left M2 shorts against wires that it could not move
# (route_8: 10, route_9: 12), and a second routing of every net in that
# same session kept them through 61 passes (route_9), so every net keeps
# its guide here. On route_9's database the router of a new session
# assigns tracks for every guide afresh and stops in its first pass on
# DRT-1231 (no access point on readback_table[0]/SE), with or without the
# repair, so this stage does not yet reach its end.
source [file dirname [info script]]/common.tcl
source $::env(BLOCK_DIR)/clock.tcl
source $::env(BLOCK_DIR)/route.tcl
set ::clock_tree_built 1
set from $::env(ECO_FROM)
set stage $::env(ECO_TO)
file mkdir $build_dir/$stage
open_stage $from $stage fast
set_propagated_clock [all_clocks]
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

proc routed_net {net} {
  return [expr {[$net getSigType] in {SIGNAL CLOCK}}]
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
    if {[routed_net $net]} {
      set names [lmap iterm [$net getITerms] { $iterm getName }]
      dict set pins [$net getName] [lsort [concat $names [lmap bterm [$net getBTerms] { $bterm getName }]]]
    }
  }
  return $pins
}

proc report_stage {title} {
  puts "\n$title, fast corner"
  report_worst_slack -max
  report_tns
  report_worst_slack -min
  report_tns -min
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# guides of the SS ECO
# an SS ECO whose own routing came out clean saved guides only on the nets
# that it changed, so the others come back from its copy of every guide
set unguided 0
foreach net [$block getNets] {
  if {[routed_net $net] && ![llength [$net getGuides]]} {
    incr unguided
  }
}
if {$unguided} {
  puts "$unguided routed nets without a guide, every guide read from $from"
  foreach net [$block getNets] {
    $net clearGuides
  }
  read_guides $build_dir/$from/all.guide
}

# parasitics of the routes
define_process_corner -ext_model_index 0 X
set spef $build_dir/$stage/${design}_routed.spef
set ::env(EXTRACT_FROM) $from
set ::env(EXTRACT_SPEF) $spef
exec openroad -no_init -no_splash -threads $threads -exit [file dirname [info script]]/extract.tcl \
  >@ stdout 2>@ stderr
read_spef $spef
report_stage "after the SS ECO"

# hold repair
set before [cell_states]
set pins_before [net_pins]
global_route -start_incremental
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $route_hold_margin -setup_margin $setup_margin -max_buffer_percent 10
set_dont_use $hold_cells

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

# wires of changed nets
set touched [dict create]
dict for {name pins} [net_pins] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set touched $name [$block findNet $name]
  }
}
dict for {name state} [cell_states] {
  if {[dict exists $before $name] && [dict get $before $name] eq $state} {
    continue
  }
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [routed_net $net]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "[dict size $touched] nets changed by the hold repair"
global_route -end_incremental -congestion_report_file $build_dir/$stage/congestion.rpt

# routing of every net
detailed_route -output_drc $build_dir/$stage/route_drc.rpt -drc_report_iter_step 4 \
  -droute_end_iter 64 -verbose 1
set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $build_dir/$stage/antenna.rpt]
if {![design_is_routed]} {
  error "unrouted nets remain"
}

# saved ahead of extraction, which drops the router's patches
save_stage $stage
if {$violations || $antennas} {
  error "$violations router and $antennas antenna violations remain"
}
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$stage/${design}_repaired.spef
read_spef $build_dir/$stage/${design}_repaired.spef
report_stage "after the FF ECO"
report_design_area
