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
  -repair_clock_nets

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

# Each table gets a buffer of its own beside its clock pin, fed from the net
# above the nearest leaf, so that its pin sees the leaves' latency without
# loading a leaf with its large clock pin.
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
  set feed [[input_iterm [[driver_iterm $best] getInst]] getNet]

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
  puts "[$inst getName]/$macro_clock_pin on clkbuf_macro_$index, fed from [$feed getName]"
  incr index
}

# The tree builder leaves the ungated register tree about 45 ps ahead of the
# gated branches. Each early branch of the root gets a chain of delay buffers
# that brings its mean latency to that of the latest branch.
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
      } elseif {[dict exists $::latency $load]} {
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
set latest [tcl::mathfunc::max {*}[lmap branch $branches { lindex $branch 1 }]]
set delay_master [[ord::get_db] findMaster $clock_root_buffer]
set step [expr {$clock_delay_step * 1e-12}]
set index 0
foreach branch $branches {
  lassign $branch load mean
  set count [expr {round(($latest - $mean) / $step)}]
  puts [format "branch %s: mean %.1f ps, %d delay buffers" [[$load getInst] getName] [expr {$mean * 1e12}] $count]
  lassign [[$load getInst] getLocation] x y
  for {set stage 0} {$stage < $count} {incr stage} {
    set buffer [odb::dbInst_create $block $delay_master clkbuf_trim_$index]
    set net [odb::dbNet_create $block clknet_trim_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $root
    [$buffer findITerm Y] connect $net
    $load disconnect
    $load connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set load [$buffer findITerm A]
    incr index
  }
}

set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
check_placement -verbose
save_stage cts
