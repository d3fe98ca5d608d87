# setup and slew at SS on parasitics extracted from the routing, in the
# detailed router's session; hold at FF was repaired on the global routes,
# and hold at SS is repaired here after the setup repair and the clock
# repeaters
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

proc routed_net {net} {
  return [expr {[$net getSigType] in {SIGNAL CLOCK}}]
}

proc net_pins {} {
  set pins [dict create]
  foreach net [$::block getNets] {
    if {![routed_net $net]} {
      continue
    }
    set names [lmap iterm [$net getITerms] { $iterm getName }]
    dict set pins [$net getName] [lsort [concat $names [lmap bterm [$net getBTerms] { $bterm getName }]]]
  }
  return $pins
}

# Clock nets that the routes made longer than the tree's estimate miss the
# slew limit at their far loads (route_5: 490.8 ps at SS on a branch whose
# loads spread over 156 um); repair_design leaves clock nets alone. Each such
# net gets a repeater of its driver's size halfway to the centre of its loads
# that lie beyond half the farthest load's distance.
proc clock_slew_nets {} {
  with_output_to_variable report { report_check_types -max_slew -violators }
  set nets {}
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+} $line -> pin]} {
      continue
    }
    # the report drops the escapes of bracketed names, which odb keeps
    set found [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]
    if {![llength $found]} {
      puts "clock slew: pin $pin not found"
      continue
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $found]]
    if {[$net getSigType] eq "CLOCK" && $net ni $nets} {
      lappend nets $net
    }
  }
  return $nets
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

proc split_clock_wires {} {
  set count 0
  foreach net [clock_slew_nets] {
    set name [$net getName]
    set driver [driver_iterm $net]
    if {$driver eq "" || ![is_buffer [[$driver getInst] getMaster]]} {
      puts "clock net $name: no buffer drives it, left as is"
      continue
    }
    lassign [inst_centre [$driver getInst]] dx dy
    set loads {}
    set farthest 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [inst_centre [$iterm getInst]] x y
      set distance [expr {abs($x - $dx) + abs($y - $dy)}]
      lappend loads [list $iterm $x $y $distance]
      set farthest [expr {max($farthest, $distance)}]
    }
    set far {}
    set sx 0.0
    set sy 0.0
    foreach load $loads {
      lassign $load iterm x y distance
      if {$distance > 0.5 * $farthest} {
        lappend far $iterm
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
    }
    set n [llength $far]
    set x [expr {($dx + $sx / $n) / 2.0}]
    set y [expr {($dy + $sy / $n) / 2.0}]

    # built in odb as in the tree stage, since insert_buffer's own
    # legalization stops on a floating-point exception in this session
    set master [[$driver getInst] getMaster]
    set buffer [odb::dbInst_create $::block $master eco_clock_repeater_$count]
    set output [odb::dbNet_create $::block eco_clock_net_$count]
    $output setSigType CLOCK
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $output
    }
    [input_iterm $buffer] connect $net
    [output_iterm $buffer] connect $output
    $buffer setLocation [dbu [expr {$x - [$master getWidth] / 2000.0}]] [dbu $y]
    $buffer setPlacementStatus PLACED
    puts [format "clock net %s: %d of %d loads beyond %.1f um behind %s at (%.1f, %.1f)" \
      $name $n [llength $loads] [expr {0.5 * $farthest}] [$buffer getName] $x $y]
    incr count
  }
  puts "$count clock repeaters"
}

extract routed
report_stage "after detailed routing"
set before [cell_states]
set pins_before [net_pins]

global_route -start_incremental
split_clock_wires
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns $tns_end_percent
repair_timing -hold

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
puts "cells [dict size $before] before, [dict size $after] after, [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $build_dir/$stage/congestion.rpt

# The router can stop on a pin without access (DRT-1231) on a net that it
# was not asked to route. Every wire is then routed again on the guides
# that this session holds.
if {[catch {detailed_route -output_drc $build_dir/$stage/route_drc.rpt -droute_end_iter 64 -verbose 1} message]} {
  puts "ECO routing stopped: $message"
  foreach net [$block getNets] {
    if {[routed_net $net] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $build_dir/$stage/route_drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $build_dir/$stage/antenna.rpt
if {![design_is_routed]} {
  error "unrouted nets remain"
}

# extraction drops the router's patches from the database, so it is saved
# first (route_7 lost 172,979 patches and broke V1 enclosure in the GDS)
save_stage $stage
extract repaired
report_stage "after repair"
report_design_area
