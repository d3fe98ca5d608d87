source [file dirname [info script]]/common.tcl
source $::env(BLOCK_DIR)/clock.tcl

# The tree builder balances gated branches by the timer's latency to their
# registers, and finds none behind a generated clock (CTS-0179), so it pads
# the divided clocks' gates with long buffer chains. It is given clk_core
# alone, which the timer carries through every gate.
read_corners
read_db [stage_db place]
set channel [open $::env(FLOW_SDC)]
set clocks [lsearch -all -inline -regexp [split [read $channel] \n] {^\s*create_clock\s}]
close $channel
set channel [open $build_dir/cts/clocks.sdc w]
puts $channel [join $clocks \n]
close $channel
read_sdc $build_dir/cts/clocks.sdc
set_layer_parasitics
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# The tree builder would give the tables a macro tree of their own, clocked
# well ahead of the flops, so their clock pins are lifted before the tree is
# built and hung on the nearest leaf of the register tree afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm $macro_clock_pin]
  set net [$pin getNet]
  lappend macro_clocks $inst [$net getName]
  $pin disconnect
}

# clock path cells
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match ICG* $master] && ![string match *u_root_mux.u_cell [$inst getName]]} {
    continue
  }
  foreach {pattern size} $clock_cell_sizes {
    if {[string match $pattern [$inst getName]]} {
      $inst swapMaster [[ord::get_db] findMaster $size]
      break
    }
  }
}

# tree
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_sink_clustering \
  -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets

# table clock pins on the register tree
proc leaf_nets {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_buffer $master]} {
        set output [[output_iterm $inst] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[$master isSequential] && ![string match ICG* [$master getName]]
                && [[$iterm getMTerm] getName] eq "CLK"} {
        incr registers
      }
    }
    if {$registers > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc distance {net x y} {
  set box [[[driver_iterm $net] getInst] getBBox]
  return [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs([$box yMin] - $y)}]
}

proc arrival {net} {
  set driver [driver_iterm $net]
  set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  return [expr {[$path arrival] * 1e12}]
}

proc feed_net {net} {
  return [[input_iterm [[driver_iterm $net] getInst]] getNet]
}

# Each table gets a buffer of its own beside its clock pin, so that a leaf
# is not loaded with its 25 fF clock pin. The buffer is fed from the net
# above the nearest leaf whose arrival, plus the buffer stage, comes closest
# to the leaf's own, so that the table is clocked with its registers.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max
set macro_buffer [[ord::get_db] findMaster $clock_macro_buffer]
set index 0
foreach {inst name} $macro_clocks {
  set leaves [leaf_nets [$block findNet $name]]
  if {![llength $leaves]} {
    error "no register leaf under $name for [$inst getName]"
  }
  set pin [$inst findITerm $macro_clock_pin]
  set pin_box [$pin getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best [lindex $leaves 0]
  foreach leaf $leaves {
    if {[distance $leaf $x $y] < [distance $best $x $y]} {
      set best $leaf
    }
  }
  set target [arrival $best]
  set feed [feed_net $best]
  set error [expr {abs([arrival $feed] + $clock_macro_stage - $target)}]
  while {[is_buffer [[[driver_iterm $feed] getInst] getMaster]]} {
    set above [feed_net $feed]
    if {[driver_iterm $above] eq ""} {
      break
    }
    set above_error [expr {abs([arrival $above] + $clock_macro_stage - $target)}]
    if {$above_error >= $error} {
      break
    }
    set feed $above
    set error $above_error
  }

  set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set box [$inst getBBox]
  if {$x > ([$box xMin] + [$box xMax]) / 2} {
    set left [expr {[$box xMax] + [dbu 1.0]}]
  } else {
    set left [expr {[$box xMin] - [$macro_buffer getWidth] - [dbu 1.0]}]
  }
  $buffer setLocation $left $y
  $buffer setPlacementStatus PLACED
  puts [format "%s/%s on clkbuf_macro_%d, fed from %s, leaf at %.1f ps, %.1f ps off" [$inst getName] $macro_clock_pin $index [$feed getName] $target $error]
  incr index
}

# The tree builder pads the ungated register branch of the root with a chain
# of delay buffers to meet the gated branches, and overshoots. Buffers are
# taken off the head of any branch later than the earliest one, rather than
# added to the early branch, since padding only raises insertion. Branches
# are compared on their clk_core sinks alone, because the gate branch also
# carries the divided clocks, which run earlier than its gated core flops.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set latency [dict create]
set macro_pins [get_pins -of_objects [get_cells -filter "ref_name == [lindex $macro_masters 0]" *] -filter "name == $macro_clock_pin"]
sta::worst_slack_cmd max
foreach pin [concat [all_registers -clock_pins] $macro_pins] {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path ne "NULL"} {
    dict set latency [sta::sta_to_db_pin $pin] [$path arrival]
  }
}

proc branch_mean {iterm} {
  set total 0.0
  set count 0
  set pending [list [[output_iterm [$iterm getInst]] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach load [$net getITerms] {
      if {[$load getIoType] ne "INPUT"} {
        continue
      }
      set master [[$load getInst] getMaster]
      if {[is_buffer $master] || [string match ICG* [$master getName]]} {
        set next [[output_iterm [$load getInst]] getNet]
        if {$next ne "NULL"} {
          lappend pending $next
        }
      } elseif {[dict exists $::latency $load]
                && ([$master isBlock] || [clock_domain [$load getInst]] eq $::default_domain)} {
        set total [expr {$total + [dict get $::latency $load]}]
        incr count
      }
    }
  }
  return [expr {$count ? $total / $count : ""}]
}

set root [$block findNet [lindex $macro_clocks 1]]
set branches {}
foreach load [$root getITerms] {
  if {[$load getIoType] eq "INPUT"} {
    set mean [branch_mean $load]
    if {$mean ne ""} {
      lappend branches [list $load $mean]
    }
  }
}
set earliest [tcl::mathfunc::min {*}[lmap branch $branches { lindex $branch 1 }]]
set step [expr {$clock_delay_step * 1e-12}]
foreach branch $branches {
  lassign $branch load mean
  set head [[$load getInst] getName]
  set count [expr {round(($mean - $earliest) / $step)}]
  set removed 0
  while {$removed < $count} {
    set inst [$load getInst]
    set output [[output_iterm $inst] getNet]
    set loads [lmap iterm [$output getITerms] { expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]} }]
    if {![string match delaybuf_* [$inst getName]] || [llength $loads] != 1} {
      break
    }
    set load [lindex $loads 0]
    $load disconnect
    $load connect $root
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
  puts [format "branch %s: mean %.1f ps, %d of %d delay buffers removed" $head [expr {$mean * 1e12}] $removed $count]
}

# The builder leaves a few branch nets whose loads lie far apart on both
# sides of their driver (route_5: leaf buffers from x = 19 to 175 um on one
# BUFx12f), and the global routes of those nets missed the slew limit at SS
# by up to 170 ps. Such a net gets a repeater of its driver's size halfway
# to the loads beyond half the farthest load's distance.
set far_limit 80.0
set repeaters 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [driver_iterm $net]
  if {$driver eq "" || ![is_buffer [[$driver getInst] getMaster]]} {
    continue
  }
  set box [[$driver getInst] getBBox]
  set dx [expr {([$box xMin] + [$box xMax]) / 2000.0}]
  set dy [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  set loads {}
  set farthest 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
    set distance [expr {abs($x - $dx) + abs($y - $dy)}]
    lappend loads [list $iterm $x $y $distance]
    set farthest [expr {max($farthest, $distance)}]
  }
  if {$farthest <= $far_limit} {
    continue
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
  set x [expr {($dx + $sx / [llength $far]) / 2.0}]
  set y [expr {($dy + $sy / [llength $far]) / 2.0}]
  set master [[$driver getInst] getMaster]
  set buffer [odb::dbInst_create $block $master clkbuf_repeater_$repeaters]
  set output [odb::dbNet_create $block clknet_repeater_$repeaters]
  $output setSigType CLOCK
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $output
  }
  [input_iterm $buffer] connect $net
  [output_iterm $buffer] connect $output
  $buffer setLocation [dbu [expr {$x - [$master getWidth] / 2000.0}]] [dbu $y]
  $buffer setPlacementStatus PLACED
  puts [format "clock net %s: %d of %d loads up to %.1f um away behind clkbuf_repeater_%d" \
    [$net getName] [llength $far] [llength $loads] $farthest $repeaters]
  incr repeaters
}
puts "$repeaters clock repeaters"

set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
check_placement -verbose
save_stage cts
