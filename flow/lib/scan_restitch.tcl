source [file dirname [info script]]/common.tcl
read_corners slow
read_db [stage_db cts]
set block [ord::get_db_block]
set_layer_parasitics

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_scan_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

proc buffered_net {name direction} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  if {$direction eq "in"} {
    return [[output_iterm [[lindex [$net getITerms] 0] getInst]] getNet]
  }
  return [input_iterm [[driver_iterm $net] getInst]]
}

# scan loads of a net, through any buffer that placement put on the chain
proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend loads $inst
    } elseif {[is_buffer [$inst getMaster]] && ![string match *scan_out* [$inst getName]]} {
      lappend loads {*}[scan_loads [[output_iterm $inst] getNet]]
    }
  }
  return $loads
}

# chains as stitched
set chains [dict create]
for {set index 0} {$index < $scan_chains} {incr index} {
  set flops {}
  set loads [scan_loads [buffered_net "$scan_in_port\[$index\]" in]]
  while {[llength $loads] == 1} {
    set inst [lindex $loads 0]
    lappend flops $inst
    set loads [scan_loads [[$inst findITerm QN] getNet]]
  }
  if {[llength $loads] > 1} {
    error "chain $index forks after [[lindex $flops end] getName]"
  }
  dict set chains $index $flops
}

# The chains were ordered by placement, so neighbours often hang on different
# clock leaves and the skew between leaves costs hold buffers on almost every
# scan input. Each domain's flops are ordered again leaf by leaf, the leaves
# in 10 um bands of alternating direction, and cut into the domain's chains.
proc leaf_of {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

proc band_order {items} {
  set band [dbu 10.0]
  set keyed {}
  foreach item $items {
    lassign $item key x y
    set row [expr {$y / $band}]
    lappend keyed [list $key $row [expr {$row % 2 ? -$x : $x}]]
  }
  return [lmap item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] { lindex $item 0 }]
}

proc nearest_first {flops x y} {
  set order {}
  while {[llength $flops]} {
    set best 0
    set best_distance ""
    for {set index 0} {$index < [llength $flops]} {incr index} {
      lassign [centre [lindex $flops $index]] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    set inst [lindex $flops $best]
    lappend order $inst
    lassign [centre $inst] x y
    set flops [lreplace $flops $best $best]
  }
  return $order
}

set boundaries_before 0
dict for {index flops} $chains {
  foreach previous [lrange $flops 0 end-1] inst [lrange $flops 1 end] {
    if {[leaf_of $previous] ne [leaf_of $inst]} {
      incr boundaries_before
    }
  }
}

set domains [dict create]
dict for {index flops} $chains {
  dict lappend domains [clock_domain [lindex $flops 0]] $index
}

# Each chain's first and last flops are port registers, which the sign-off
# holds to within 5% of the period of their clock's mean arrival (route_11:
# rank_write_data[14], first of chain 11, sat on a late leaf 123.3 ps after
# the clk_core mean at SS, against 47.1). Each flop is scored by how far its
# clock pin's late arrival at SS, on placement parasitics, lies from the
# mean of its clock, and each cut between two chains moves within a tenth
# of a chain's length to the place whose two flops score best. The first
# flop of the first chain and the last flop of the last chain are chosen
# alike, by reversing the order's head or tail up to that flop.
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max
set clock_sums [dict create]
set arrival [dict create]
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  if {![is_scan_flop $inst] || [[$iterm getMTerm] getName] ne "CLK"} {
    continue
  }
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  set clocks [get_property $pin clocks]
  if {$path eq "NULL" || [llength $clocks] != 1} {
    continue
  }
  set clock [get_name [lindex $clocks 0]]
  dict set arrival [$inst getName] [list $clock [expr {[$path arrival] * 1e12}]]
  dict lappend clock_sums $clock [expr {[$path arrival] * 1e12}]
}
set clock_mean [dict map {clock values} $clock_sums { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]
dict for {clock mean} $clock_mean {
  puts [format "%s: mean late arrival at SS %.1f ps over %d scan flops" $clock $mean [llength [dict get $clock_sums $clock]]]
}

# distance from the clock's mean in ps; a flop the timer does not clock scores worst
proc port_score {inst} {
  if {![dict exists $::arrival [$inst getName]]} {
    return 1e9
  }
  lassign [dict get $::arrival [$inst getName]] clock time
  return [expr {abs($time - [dict get $::clock_mean $clock])}]
}

proc best_index {order from to} {
  set best $from
  for {set index $from} {$index <= $to} {incr index} {
    if {[port_score [lindex $order $index]] < [port_score [lindex $order $best]]} {
      set best $index
    }
  }
  return $best
}

proc port_cuts {order count} {
  set total [llength $order]
  set window [expr {max(1, $total / $count / 20)}]
  # first flop of the first chain
  set head [best_index $order 0 [expr {min($window, $total - 1)}]]
  set order [concat [lreverse [lrange $order 0 $head]] [lrange $order [expr {$head + 1}] end]]
  # last flop of the last chain
  set tail [best_index $order [expr {max(0, $total - 1 - $window)}] [expr {$total - 1}]]
  set order [concat [lrange $order 0 [expr {$tail - 1}]] [lreverse [lrange $order $tail end]]]
  set starts {0}
  for {set part 1} {$part < $count} {incr part} {
    set ideal [expr {$part * $total / $count}]
    set best $ideal
    set best_score ""
    for {set cut [expr {$ideal - $window}]} {$cut <= $ideal + $window} {incr cut} {
      if {$cut <= [lindex $starts end] + 1 || $cut >= $total} {
        continue
      }
      set score [expr {max([port_score [lindex $order $cut-1]], [port_score [lindex $order $cut]])}]
      if {$best_score eq "" || $score < $best_score} {
        set best $cut
        set best_score $score
      }
    }
    lappend starts $best
  }
  lappend starts $total
  return [list $order $starts]
}

set restitched [dict create]
dict for {domain indices} $domains {
  set leaves [dict create]
  foreach index $indices {
    foreach inst [dict get $chains $index] {
      dict lappend leaves [leaf_of $inst] $inst
    }
  }
  set centres {}
  dict for {leaf flops} $leaves {
    set xs [lmap inst $flops { lindex [centre $inst] 0 }]
    set ys [lmap inst $flops { lindex [centre $inst] 1 }]
    lappend centres [list $leaf [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  }
  set order {}
  set x 0
  set y 0
  foreach leaf [band_order $centres] {
    set flops [nearest_first [dict get $leaves $leaf] $x $y]
    lappend order {*}$flops
    lassign [centre [lindex $flops end]] x y
  }
  set indices [lsort -integer $indices]
  set count [llength $indices]
  lassign [port_cuts $order $count] order starts
  for {set part 0} {$part < $count} {incr part} {
    set first [lindex $starts $part]
    set last [expr {[lindex $starts $part+1] - 1}]
    dict set restitched [lindex $indices $part] [lrange $order $first $last]
  }
}

# stitch
set old_nets {}
dict for {index flops} $chains {
  foreach inst $flops {
    lappend old_nets [[$inst findITerm SI] getNet]
  }
}
set report [open $build_dir/scan_restitch/chains.txt w]
set boundaries 0
set links 0
dict for {index flops} $restitched {
  set source [buffered_net "$scan_in_port\[$index\]" in]
  set previous ""
  foreach inst $flops {
    [$inst findITerm SI] connect $source
    set iterm [$inst findITerm QN]
    set source [$iterm getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "[$inst getName]_scan"]
      $iterm connect $source
    }
    if {$previous ne ""} {
      incr links
      if {[leaf_of $previous] ne [leaf_of $inst]} {
        incr boundaries
      }
    }
    set previous $inst
  }
  [buffered_net "$scan_out_port\[$index\]" out] connect $source
  puts $report "chain $index domain [clock_domain [lindex $flops 0]] length [llength $flops] first [[lindex $flops 0] getName] last [[lindex $flops end] getName]"
  puts [format "chain %d: first flop %.1f ps and last flop %.1f ps from their clock's mean" $index \
    [port_score [lindex $flops 0]] [port_score [lindex $flops end]]]
}
close $report

# buffers left on the old chains' wires
set removed 0
# by name, since a list of database objects sorts by their addresses, which
# change from run to run; a net that an earlier walk removed is found no more
foreach name [lsort -unique [lmap net $old_nets { $net getName }]] {
  set net [$block findNet $name]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set loaded 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set loaded 1
      }
    }
    if {$loaded} {
      break
    }
    set driver [driver_iterm $net]
    if {$driver eq "" || ![is_buffer [[$driver getInst] getMaster]]} {
      break
    }
    set inst [$driver getInst]
    set input [[input_iterm $inst] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
}

puts [exec cat $build_dir/scan_restitch/chains.txt]
puts "$links scan links, $boundaries between clock leaves ($boundaries_before before), $removed buffers removed"
save_stage scan_restitch
