# Cell ECO on the routed database: delay cells for hold at FF, stronger
# drivers for slew, a leaf buffer for clock pins over their slew limit and a
# repeater on clock branches whose route makes their edge slow,
# with only the changed nets routed again. The routing of
# every net after the SS ECO moves hold and slew (route_16: hold at FF from
# +15.5 ps at global routing to -16.4 ps, six pins over the slew limit at
# each of SS and FF), and the swap stages after this one keep every route.
# Each corner is timed in a session of its own. The plan pass (fast corner)
# tries the delay cells on the extracted routes and writes what served; the
# edit pass (slow corner) applies them, repairs the slew of both corners'
# lists and routes.
source [file dirname [info script]]/common.tcl
source $::env(BLOCK_DIR)/clock.tcl
source $::env(BLOCK_DIR)/route.tcl
source $::env(BLOCK_DIR)/eco.tcl
set ::clock_tree_built 1
set from $::env(ECO_FROM)
set stage $::env(ECO_TO)
set pass $::env(ECO_PASS)
file mkdir $build_dir/$stage
set spef $build_dir/$stage/${design}_routed.spef
set plan_file $build_dir/$stage/plan.txt
set corner [dict get {plan fast edit slow} $pass]
open_stage $from $stage $corner
set block [ord::get_db_block]

proc report_stage {title} {
  puts "\n$title"
  report_worst_slack -max
  report_tns
  report_worst_slack -min
  report_tns -min
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# parasitics of the routes
define_process_corner -ext_model_index 0 X
if {$pass eq "plan"} {
  set ::env(EXTRACT_FROM) $from
  set ::env(EXTRACT_SPEF) $spef
  exec openroad -no_init -no_splash -threads $threads -exit [file dirname [info script]]/extract.tcl \
    >@ stdout 2>@ stderr
}
read_spef $spef
reread_flow_sdc $stage
report_stage "routed, $corner corner"

# nets with a pin within the slew margin of the limit, by name
proc slew_nets {} {
  set limit [expr {$::eco_slew_limit * (1.0 - $::eco_slew_margin / 100.0)}]
  set_max_transition $limit [current_design]
  with_output_to_variable report { report_check_types -max_slew -violators }
  set nets {}
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+} $line -> pin]} {
      continue
    }
    set found [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]
    if {![llength $found]} {
      error "slew: pin $pin not found"
    }
    set net [get_full_name [get_nets -of_objects $found]]
    if {$net ni $nets} {
      lappend nets $net
    }
  }
  return $nets
}

proc min_slack {pin} {
  set ends [find_timing_paths -path_delay min -to $pin -group_path_count 1]
  if {![llength $ends]} {
    error "no hold path ends at [get_full_name $pin]"
  }
  return [get_property [lindex $ends 0] slack]
}

proc max_slack {pin} {
  set ends [find_timing_paths -path_delay max -to $pin -group_path_count 1]
  if {![llength $ends]} {
    return ""
  }
  return [get_property [lindex $ends 0] slack]
}

proc pin_location {pin} {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]]]
}

proc add_delay_cell {pin cell index} {
  insert_buffer -buffer_cell [lindex [get_lib_cells */$cell] 0] -load_pins $pin -location [pin_location $pin] \
    -buffer_name ${::stage}_hold_$index -net_name ${::stage}_hold_net_$index
}

# plan pass: delay cells at FF
# Each endpoint under the target gets the smallest delay cell that brings it
# to the target, and a chain of them up to four long where one is not enough.
if {$pass eq "plan"} {
  set channel [open $plan_file w]
  set ends [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $eco_hold_target]
  set endpoints [lmap end $ends { get_full_name [get_property $end endpoint] }]
  puts "[llength $endpoints] endpoints under $eco_hold_target ps of hold slack at FF"
  set index 0
  foreach name $endpoints {
    set pin [get_pins $name]
    set start [min_slack $pin]
    set slack $start
    set chain {}
    while {$slack < $eco_hold_target && [llength $chain] < 4} {
      set need [expr {$eco_hold_target - $slack}]
      set chosen [lindex $hold_cells end]
      foreach cell $hold_cells {
        if {[dict get $eco_hold_cell_delay $cell] >= $need} {
          set chosen $cell
          break
        }
      }
      add_delay_cell $pin $chosen $index
      incr index
      lappend chain $chosen
      set slack [min_slack $pin]
    }
    puts [format "hold %s: %.2f ps -> %.2f ps behind %s" $name $start $slack [join $chain " "]]
    foreach cell $chain {
      puts $channel [list hold $name $cell]
    }
  }
  foreach net [slew_nets] {
    puts $channel [list slew $net]
  }
  close $channel
  exit
}

# edit pass
set channel [open $plan_file]
set plan [split [string trim [read $channel]] \n]
close $channel
set nets [slew_nets]
foreach entry $plan {
  if {[lindex $entry 0] eq "slew" && [lindex $entry 1] ni $nets} {
    lappend nets [lindex $entry 1]
  }
}
puts "[llength $nets] nets within $eco_slew_margin% of the slew limit at SS or FF"
set holds [lmap entry $plan { expr {[lindex $entry 0] eq "hold" ? $entry : [continue]} }]

# clock pins within the margin of the clock-pin slew limit, by the net that
# reaches them; the limit holds at TT, and this session's SS slews are the
# higher ones
proc clock_slew_pins {} {
  set limit [expr {$::eco_clock_slew_limit * (1.0 - $::eco_slew_margin / 100.0)}]
  set over [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set slew [expr {max([$vertex slew rise max], [$vertex slew fall max]) * 1e12}]
    if {$slew <= $limit} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    puts [format "clock pin %s: %.1f ps at SS on %s" [get_full_name $pin] $slew [$net getName]]
    dict lappend over [$net getName] $iterm
  }
  return $over
}
set clock_over [clock_slew_pins]
puts "[dict size $clock_over] clock nets with a pin within $eco_slew_margin% of the clock-pin slew limit at SS"

# clock branches: a load of a clock net inside the tree (a buffer, a gate or
# the root multiplexer) whose edge at SS is over the branch limit and that
# much slower than its driver's own edge, so that the route to it and not
# the driver makes it slow
proc pin_slew {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set vertex [lindex [$pin vertices] 0]
  return [expr {max([$vertex slew rise max], [$vertex slew fall max]) * 1e12}]
}

proc clock_branch_pins {} {
  set registers {}
  foreach pin [sta::all_registers -clock_pins] {
    dict set registers [[sta::sta_to_db_pin $pin] getName] 1
  }
  set branches {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      continue
    }
    set driver_slew [pin_slew $driver]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [dict exists $registers [$iterm getName]]} {
        continue
      }
      set slew [pin_slew $iterm]
      if {$slew > $::eco_clock_branch_slew && $slew - $driver_slew > $::eco_clock_branch_rise} {
        puts [format "clock branch %s: %.1f ps at SS on %s, %.1f ps at its driver" [$iterm getName] $slew \
          [$net getName] $driver_slew]
        lappend branches $iterm
      }
    }
  }
  return $branches
}
set clock_branches [clock_branch_pins]
puts "[llength $clock_branches] clock branches over $eco_clock_branch_slew ps at SS and $eco_clock_branch_rise ps slower than their driver"
if {![llength $nets] && ![llength $holds] && ![dict size $clock_over] && ![llength $clock_branches]} {
  puts "nothing to repair, the routes are kept as they are"
  save_stage $stage
  exit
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
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set names [lmap iterm [$net getITerms] { $iterm getName }]
    dict set pins [$net getName] [lsort [concat $names [lmap bterm [$net getBTerms] { $bterm getName }]]]
  }
  return $pins
}

set before [cell_states]
set pins_before [net_pins]
global_route -start_incremental

# delay cells, each checked against setup at SS
set index 0
set ends {}
foreach entry $holds {
  lassign $entry kind name cell
  add_delay_cell [get_pins $name] $cell $index
  incr index
  if {$name ni $ends} {
    lappend ends $name
  }
}
foreach name $ends {
  puts [format "setup at SS after the delay cells: %s %.2f ps" $name [max_slack [get_pins $name]]]
}
puts "$index delay cells on [llength $ends] endpoints"

# the next larger size of a cell's own function and flavour, or ""
proc larger_master {master} {
  set larger ""
  if {![regexp {^(.*?)x\d\w*_(ASAP7_75t_\w+)$} [$master getName] -> base vt]} {
    return ""
  }
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set candidate_name [$candidate getName]
      if {![regexp "^${base}x\\d\\w*_$vt\$" $candidate_name] || [string match *xp* $candidate_name]} {
        continue
      }
      set area [master_area $candidate]
      if {$area > [master_area $master] && ($larger eq "" || $area < [master_area $larger])} {
        set larger $candidate
      }
    }
  }
  return $larger
}

proc size_up {name} {
  set inst [[driver_iterm [$::block findNet $name]] getInst]
  set master [$inst getMaster]
  set larger [larger_master $master]
  if {$larger eq ""} {
    puts "slew net $name: [$master getName] has no larger size, left as is"
    return 0
  }
  $inst swapMaster $larger
  puts "slew net $name: [$master getName] sized to [$larger getName]"
  return 1
}

# the loads of a net away from its driver, the farther half first
proc far_half {net} {
  lassign [centre [[driver_iterm $net] getInst]] dx dy
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [centre [$iterm getInst]] x y
      lappend loads [list $iterm [expr {abs($x - $dx) + abs($y - $dy)}]]
    }
  }
  set sorted [lsort -real -decreasing -index 1 $loads]
  return [lmap load [lrange $sorted 0 [expr {[llength $sorted] / 2 - 1}]] { lindex $load 0 }]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the given loads move to a new buffer at their centre, fed from the net
proc split_off {net loads master {kind slew}} {
  set index $::split_count
  set buffer [odb::dbInst_create $::block $master ${::stage}_${kind}_buffer_$index]
  set output [odb::dbNet_create $::block ${::stage}_${kind}_net_$index]
  $output setSigType [$net getSigType]
  set sx 0
  set sy 0
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
    lassign [centre [$iterm getInst]] x y
    incr sx $x
    incr sy $y
  }
  [input_iterm $buffer] connect $net
  [output_iterm $buffer] connect $output
  $buffer setLocation [expr {$sx / [llength $loads] - [$master getWidth] / 2}] [expr {$sy / [llength $loads]}]
  $buffer setPlacementStatus PLACED
  incr ::split_count
  puts "[expr {$kind eq "clock" ? "clock" : "slew"}] net [$net getName]: [llength $loads] loads behind [$buffer getName], a [$master getName]"
}

# Slew: a buffer that drives many loads hands its farther half to a copy of
# itself on its own input net, another driver is sized up, and one that has
# no larger size hands its farther half to a new buffer on its net. Timing
# repair would choose the same, but it sees one corner in a session.
set split_fanout 8
set split_count 0
set sized {}
set split_master [[ord::get_db] findMaster $eco_slew_buffer]
foreach name $nets {
  set net [$block findNet $name]
  set driver [driver_iterm $net]
  if {$driver eq ""} {
    puts "slew net $name: no cell drives it, left as is"
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[is_buffer $master] && [llength $loads] >= $split_fanout} {
    split_off [[input_iterm $inst] getNet] [far_half $net] $master
  } elseif {[size_up $name]} {
    lappend sized $name
  } elseif {[llength $loads] >= 2} {
    split_off $net [far_half $net] $split_master
  }
}

# A sized driver keeps its net's routed parasitics, so the net is timed
# again and sized further while it stays within the margin: in route_16 one
# step (BUFx2 to BUFx3) left 330.1 ps at SS in the sign-off run. A driver
# with no larger size then hands its farther half to a new buffer.
for {set round 0} {$round < 4} {incr round} {
  set again [lmap name [slew_nets] { expr {$name in $sized ? $name : [continue]} }]
  if {![llength $again]} {
    break
  }
  foreach name $again {
    if {![size_up $name]} {
      set sized [lsearch -all -inline -not -exact $sized $name]
      split_off [$block findNet $name] [far_half [$block findNet $name]] $split_master
    }
  }
}
puts "[llength $sized] drivers sized up, $split_count buffers added"

# Clock pins over the limit: their clock net's route reaches them late and
# slowly (route_18: two crossbar bank registers 16 to 20 um west of the rest
# of their leaf, 72.4 ps at TT against 40 ps or less at every other clock
# pin), so they move behind a leaf buffer of the tree at their centre, fed
# from the same net. Their clock then comes one buffer later.
dict for {name iterms} $clock_over {
  split_off [$block findNet $name] $iterms [[ord::get_db] findMaster $eco_clock_buffer] clock
}

# A slow clock branch gets a repeater halfway between its driver and its
# load, on the straight line, fed from the same net. In route_18 the feed
# copy clkbuf_feed_310 below link 9 frame 0's gate reached its cluster
# buffer 45 um away over 128 um of routed wire, around the east side of
# table 0, with a 127.1 ps edge at SS against 79.3 ps at the copy's other
# load and 30.8 ps at its output; the three registers behind it were the
# latest of clk_half (436.2 ps against a mean of 370.4 and a next latest of
# 417.7).
set repeater_count 0
set repeater_master [[ord::get_db] findMaster $eco_clock_repeater]
foreach iterm $clock_branches {
  set net [$iterm getNet]
  lassign [centre [[driver_iterm $net] getInst]] dx dy
  lassign [centre [$iterm getInst]] lx ly
  set repeater [odb::dbInst_create $block $repeater_master ${stage}_branch_buffer_$repeater_count]
  set output [odb::dbNet_create $block ${stage}_branch_net_$repeater_count]
  $output setSigType CLOCK
  $iterm disconnect
  $iterm connect $output
  [input_iterm $repeater] connect $net
  [output_iterm $repeater] connect $output
  $repeater setLocation [expr {($dx + $lx) / 2 - [$repeater_master getWidth] / 2}] [expr {($dy + $ly) / 2}]
  $repeater setPlacementStatus PLACED
  puts "clock branch [$iterm getName]: behind [$repeater getName], a [$repeater_master getName], halfway from [[[driver_iterm $net] getInst] getName]"
  incr repeater_count
}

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
# pins than before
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
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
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

detailed_route -output_drc $build_dir/$stage/route_drc.rpt -drc_report_iter_step 4 \
  -droute_end_iter 64 -verbose 1
set left [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $build_dir/$stage/antenna.rpt]
set routed [design_is_routed -verbose]
save_stage $stage
if {$left || $antennas || !$routed} {
  error "$left router and $antennas antenna violations remain, every net routed: $routed"
}
