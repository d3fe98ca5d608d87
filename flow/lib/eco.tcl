# The SS ECO on the routed database, in the detailed router's own session
# (detail_route.tcl sources this file with the routed database loaded), on
# parasitics extracted from the routing: clock repeaters, the split of wide
# nets, slew, setup and then hold repair. The changed nets lose their wires
# and get global routes, and eco_route.tcl routes every net again in a new
# session. FF hold is repaired by eco_hold.tcl.
set corner $eco_corner
set from $eco_from
set stage $eco_to
file mkdir $build_dir/$stage
set_propagated_clock [all_clocks]
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
source [file dirname [info script]]/route_nets.tcl

# The timer reads extracted parasitics only from SPEF; nets that repair
# changes then fall back to wire load models (EST-0027) until the end. The
# routed database is extracted in a session of its own, since extraction
# drops the router's patches from the database that it works on.
define_process_corner -ext_model_index 0 X
set spef $build_dir/$stage/${design}_routed.spef
set ::env(EXTRACT_FROM) $from
set ::env(EXTRACT_SPEF) $spef
exec openroad -no_init -no_splash -threads $threads -exit [file dirname [info script]]/extract.tcl \
  >@ stdout 2>@ stderr
read_spef $spef
reread_flow_sdc $stage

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
proc slew_nets {type} {
  with_output_to_variable report { report_check_types -max_slew -violators }
  set nets {}
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+} $line -> pin]} {
      continue
    }
    # the report drops the escapes of bracketed names, which odb keeps
    set found [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]
    if {![llength $found]} {
      puts "slew: pin $pin not found"
      continue
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $found]]
    if {[$net getSigType] eq $type && $net ni $nets} {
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
  foreach net [slew_nets CLOCK] {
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

# Signal nets with many loads spread over a bin can miss the slew limit at
# their far loads once routed, and repair_design leaves them (route_7: 97 of
# 114 pins over 320 ps at SS were scan enable pins on nets of 80 to 141 loads
# behind one BUFx24). Each such net driven by a buffer gets its loads split by
# halves of their bounding box into groups of at most max_group, each behind
# a buffer of the driver's size at the group's centre.
set max_group 32

proc split_loads {loads} {
  if {[llength $loads] <= $::max_group} {
    return [list $loads]
  }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]]] \
    [split_loads [lrange $sorted $half end]]]
}

# Scan enable nets are split whether or not they miss the limit after the
# first routing, since the second routing moves their slews: route_12's
# frame gate enables, 39 loads on one BUFx24, met the limit after the first
# routing and came out at 341.6 ps at SS after the second. A scan enable net
# here is one whose every load is an SE pin.
proc scan_enable_nets {} {
  set nets {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set loads 0
    set enables 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
        if {[[$iterm getMTerm] getName] eq "SE"} {
          incr enables
        }
      }
    }
    if {$loads > $::max_group && $enables == $loads} {
      lappend nets $net
    }
  }
  return $nets
}

proc split_wide_nets {} {
  set count 0
  set nets [slew_nets SIGNAL]
  foreach net [scan_enable_nets] {
    if {$net ni $nets} {
      lappend nets $net
    }
  }
  foreach net $nets {
    set name [$net getName]
    set driver [driver_iterm $net]
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads [list $iterm {*}[inst_centre [$iterm getInst]]]
      }
    }
    if {[llength $loads] <= $::max_group} {
      continue
    }
    if {$driver eq "" || ![is_buffer [[$driver getInst] getMaster]]} {
      puts "wide net $name: no buffer drives its [llength $loads] loads, left as is"
      continue
    }
    set master [[$driver getInst] getMaster]
    set groups [split_loads $loads]
    foreach group $groups {
      set buffer [odb::dbInst_create $::block $master eco_split_buffer_$count]
      set output [odb::dbNet_create $::block eco_split_net_$count]
      set sx 0.0
      set sy 0.0
      foreach load $group {
        lassign $load iterm x y
        $iterm disconnect
        $iterm connect $output
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
      set n [llength $group]
      [input_iterm $buffer] connect $net
      [output_iterm $buffer] connect $output
      $buffer setLocation [dbu [expr {$sx / $n - [$master getWidth] / 2000.0}]] [dbu [expr {$sy / $n}]]
      $buffer setPlacementStatus PLACED
      incr count
    }
    puts [format "wide net %s: %d loads in %d groups behind %s" $name [llength $loads] [llength $groups] [$master getName]]
  }
  puts "$count split buffers"
}

report_stage "after detailed routing"
set before [cell_states]
set pins_before [net_pins]

global_route -start_incremental
split_clock_wires
split_wide_nets
repair_design -slew_margin $route_slew_margin -cap_margin $cap_margin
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

# no routing here: see eco_route.tcl
write_guides $build_dir/$stage/all.guide
save_stage $stage
