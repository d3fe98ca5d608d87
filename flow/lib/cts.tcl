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

# The steps below time the tree with the block's SDC as the clock report reads
# it, so that arrivals carry the generated clocks, the input driver and the
# derates. Its case analysis must stay: with test_mode free, an unclocked
# arrival from test_mode through the root multiplexer's select is the latest
# one at every ungated sink (240 ps at the multiplexer against 123 ps of clock
# at SS).
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set step [expr {$clock_delay_step * 1e-12}]

proc loads_of {net} {
  return [lmap iterm [$net getITerms] { expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]} }]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc new_buffer {master name input x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master clkbuf_$name]
  set output [odb::dbNet_create $block clknet_$name]
  $output setSigType CLOCK
  [input_iterm $buffer] connect $input
  [output_iterm $buffer] connect $output
  $buffer setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $output
}

# buffers left without loads once their sinks have moved
proc prune {net} {
  while {$net ne "NULL" && ![llength [loads_of $net]]} {
    set driver [driver_iterm $net]
    if {$driver eq "" || ![is_buffer [[$driver getInst] getMaster]]} {
      break
    }
    set inst [$driver getInst]
    set above [[input_iterm $inst] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $above
  }
}

proc is_clock_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    return 1
  }
  return [expr {[$master isSequential] && ![string match ICG* [$master getName]]
                && [[$iterm getMTerm] getName] eq "CLK"}]
}

# late arrival in seconds at every register and table clock pin
proc sink_latencies {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set latency [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[$iterm getNet] eq "NULL" || ![is_clock_sink $iterm]} {
      continue
    }
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path ne "NULL"} {
      dict set latency $iterm [$path arrival]
    }
  }
  return $latency
}

proc sink_domain {iterm} {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    return $::default_domain
  }
  return [clock_domain [$iterm getInst]]
}

proc domain_latencies {latency} {
  set domains [dict create]
  dict for {iterm time} $latency {
    dict lappend domains [sink_domain $iterm] $time
  }
  return $domains
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc report_domains {label latency} {
  dict for {domain values} [domain_latencies $latency] {
    puts [format "%s: %-10s %5d sinks, late arrival %.1f / %.1f / %.1f ps" $label $domain [llength $values] \
      [expr {[tcl::mathfunc::min {*}$values] * 1e12}] [expr {[mean $values] * 1e12}] [expr {[tcl::mathfunc::max {*}$values] * 1e12}]]
  }
}

# divided-clock branch
# The builder leaves the four divided-clock gates under four levels of the
# gate tree, which every half and quarter register then carries. They are
# moved onto a buffer of their own beside the root multiplexer. The half_link
# gate drives about six levels below it and the other gates two, so the gates
# of the shallow domains are fed through a chain that brings their mean
# latency to that of the deepest domain.
foreach inst [$block getInsts] {
  if {[string match *u_root_mux.u_cell [$inst getName]]} {
    set root_mux $inst
  }
  foreach {domain pattern} $clock_domains {
    if {[string match $pattern [$inst getName]]} {
      dict set divided_gates $domain $inst
    }
  }
}
set root [[output_iterm $root_mux] getNet]
set root_box [$root_mux getBBox]
set divided_master [[ord::get_db] findMaster $clock_divided_buffer]
set chain_master [[ord::get_db] findMaster $clock_root_buffer]
set divided_net [new_buffer $divided_master divided_0 $root [$root_box xMax] [$root_box yMin]]
dict for {domain gate} $divided_gates {
  set pin [$gate findITerm CLK]
  set old [$pin getNet]
  $pin disconnect
  $pin connect $divided_net
  prune $old
}

set latency [sink_latencies]
report_domains "divided branch" $latency
set means [dict map {domain values} [domain_latencies $latency] { mean $values }]
dict unset means $default_domain
set deepest [lindex [lsort -real -stride 2 -index 1 -decreasing $means] 0]
set target [dict get $means $deepest]
set shallow [dict keys [dict filter $means script {domain time} { expr {$time < $target - $step / 2} }]]
if {[llength $shallow]} {
  set sx 0
  set sy 0
  foreach domain $shallow {
    lassign [centre [dict get $divided_gates $domain]] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set chain_net [new_buffer $chain_master divided_1 $divided_net [expr {$sx / [llength $shallow]}] [expr {$sy / [llength $shallow]}]]
  foreach domain $shallow {
    set pin [[dict get $divided_gates $domain] findITerm CLK]
    $pin disconnect
    $pin connect $chain_net
  }
  set latency [sink_latencies]
  set domains [domain_latencies $latency]
  set target [mean [dict get $domains $deepest]]
  set times {}
  foreach domain $shallow {
    lappend times {*}[dict get $domains $domain]
  }
  set stages [expr {min(round(($target - [mean $times]) / $step), $clock_divided_stages)}]
  puts [format "divided branch: %s at %.1f ps, %s at %.1f ps behind one stage, %d more" $deepest [expr {$target * 1e12}] \
    $shallow [expr {[mean $times] * 1e12}] $stages]

  # the extra stages sit halfway along the run to the shallow gates
  lassign [centre [[driver_iterm $divided_net] getInst]] x0 y0
  lassign [centre [[driver_iterm $chain_net] getInst]] x1 y1
  set head [input_iterm [[driver_iterm $chain_net] getInst]]
  for {set index 1} {$index <= $stages} {incr index} {
    $head disconnect
    set stage_net [new_buffer $chain_master divided_[expr {$index + 1}] $divided_net [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    $head connect $stage_net
    set head [input_iterm [[driver_iterm $stage_net] getInst]]
  }
}

# The builder leaves a few branch nets whose loads lie far apart on both
# sides of their driver (route_5: leaf buffers from x = 19 to 175 um on one
# BUFx12f), and the global routes of those nets missed the slew limit at SS
# by up to 170 ps. Such a net gets a repeater of its driver's size halfway
# to the loads beyond half the farthest load's distance. This runs before
# the leaves are split and the tables hung, so that neither a split leaf's
# clusters nor a matched table end up one stage behind a repeater.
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
  # The far loads are grouped by their side of the driver, east, west, north
  # or south by the larger offset, and each side gets its own repeater: one
  # repeater for all of them sat between a register 45 um north and two
  # leaves 63 um west of it (route_11, clkbuf_repeater_3), and those leaves'
  # registers, the first flop of chain 11 among them, came out the latest of
  # clk_core by 123 ps at SS, with the register at 61.9 ps of clock slew at TT.
  set sides [dict create]
  foreach load $loads {
    lassign $load iterm x y distance
    if {$distance > 0.5 * $farthest} {
      if {abs($x - $dx) >= abs($y - $dy)} {
        set side [expr {$x > $dx ? "east" : "west"}]
      } else {
        set side [expr {$y > $dy ? "north" : "south"}]
      }
      dict lappend sides $side [list $iterm $x $y]
    }
  }
  foreach side [lsort [dict keys $sides]] {
    set far [dict get $sides $side]
    set sx 0.0
    set sy 0.0
    foreach load $far {
      lassign $load iterm x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set x [expr {($dx + $sx / [llength $far]) / 2.0}]
    set y [expr {($dy + $sy / [llength $far]) / 2.0}]
    set master [[$driver getInst] getMaster]
    set buffer [odb::dbInst_create $block $master clkbuf_repeater_$repeaters]
    set output [odb::dbNet_create $block clknet_repeater_$repeaters]
    $output setSigType CLOCK
    foreach load $far {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $output
    }
    [input_iterm $buffer] connect $net
    [output_iterm $buffer] connect $output
    $buffer setLocation [dbu [expr {$x - [$master getWidth] / 2000.0}]] [dbu $y]
    $buffer setPlacementStatus PLACED
    puts [format "clock net %s: %d of %d loads up to %.1f um away to the %s behind clkbuf_repeater_%d" \
      [$net getName] [llength $far] [llength $loads] $farthest $side $repeaters]
    incr repeaters
  }
}
puts "$repeaters clock repeaters"

# wide register leaves
# The builder does not cluster the registers behind a frame gate, and their
# leaves spread nine staging registers over up to 150 um. Every leaf whose
# registers span more than the cluster limit is split into clusters within
# that limit, each on a leaf buffer of its own fed from the old leaf's input,
# so that the registers keep their number of stages.
proc span {box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x1 - $x0 + $y1 - $y0}]
}

proc merge {first second} {
  lassign $first a0 b0 a1 b1
  lassign $second c0 d0 c1 d1
  return [list [expr {min($a0, $c0)}] [expr {min($b0, $d0)}] [expr {max($a1, $c1)}] [expr {max($b1, $d1)}]]
}

proc bounds {loads} {
  lassign [centre [[lindex $loads 0] getInst]] x y
  set box [list $x $y $x $y]
  foreach load $loads {
    lassign [centre [$load getInst]] x y
    set box [merge $box [list $x $y $x $y]]
  }
  return $box
}

# nearest pair of groups first
proc group_loads {loads limit size_limit} {
  set groups {}
  set boxes {}
  foreach load $loads {
    lassign [centre [$load getInst]] x y
    lappend groups [list $load]
    lappend boxes [list $x $y $x $y]
  }
  while {1} {
    set best ""
    for {set i 0} {$i < [llength $groups]} {incr i} {
      for {set j [expr {$i + 1}]} {$j < [llength $groups]} {incr j} {
        if {[llength [lindex $groups $i]] + [llength [lindex $groups $j]] > $size_limit} {
          continue
        }
        set size [span [merge [lindex $boxes $i] [lindex $boxes $j]]]
        if {$size <= $limit && ($best eq "" || $size < [lindex $best 0])} {
          set best [list $size $i $j]
        }
      }
    }
    if {$best eq ""} {
      break
    }
    lassign $best size i j
    lset groups $i [concat [lindex $groups $i] [lindex $groups $j]]
    lset boxes $i [merge [lindex $boxes $i] [lindex $boxes $j]]
    set groups [lreplace $groups $j $j]
    set boxes [lreplace $boxes $j $j]
  }
  return [list $groups $boxes]
}

set limit [dbu $clock_leaf_span]
set feeds {}
set leaf_master [[ord::get_db] findMaster $clock_leaf_buffer]
set splits 0
set clusters 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [driver_iterm $net]
  if {$driver eq "" || ![is_buffer [[$driver getInst] getMaster]]} {
    continue
  }
  set loads {}
  set dummies {}
  foreach load [loads_of $net] {
    if {[is_clock_sink $load]} {
      lappend loads $load
    } elseif {[is_buffer [[$load getInst] getMaster]] || [is_inverter [[$load getInst] getMaster]]} {
      if {[[output_iterm [$load getInst]] getNet] ne "NULL"} {
        set loads {}
        break
      }
      lappend dummies [$load getInst]
    } else {
      set loads {}
      break
    }
  }
  if {[llength $loads] < 2} {
    continue
  }
  set whole [bounds $loads]
  if {[span $whole] <= $limit} {
    continue
  }
  lassign [group_loads $loads $limit $clock_sink_clustering] groups boxes
  set input [[input_iterm [$driver getInst]] getNet]
  lappend feeds $input
  foreach group $groups box $boxes {
    lassign $box x0 y0 x1 y1
    set leaf [new_buffer $leaf_master cluster_$clusters $input [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    foreach load $group {
      $load disconnect
      $load connect $leaf
    }
    incr clusters
  }
  puts [format "clock leaf %s: %d registers over %.1f um in %d clusters" [$net getName] [llength $loads] [um [span $whole]] [llength $groups]]

  # the builder's dummy loads balanced the old leaf and go with it
  foreach inst $dummies {
    odb::dbInst_destroy $inst
  }
  prune $net
  incr splits
}
puts "$splits wide leaves split into $clusters clusters"

# wide feeds
# Behind a frame gate, the old leaves' feed is one BUFx12f beside the gate, and
# with the clusters it drove five to nine of them over up to 150 um (width plus
# height). On global routes those nets reached 720 ps at SS, since a Steiner
# tree over loads on every side of its driver reaches some of them only by way
# of the others. Such a buffer is replaced by copies in its place, one for each
# group of nearby loads, so that every register keeps its number of stages and
# each run carries only its own group. Where the buffer is the only load of its
# net, as behind every frame gate, each copy sits a quarter of the way from it
# to its group. Beside the gate (route_15), with 42 of the 80 frame gates in
# one 10 um bin, the legalizer piled 46 um2 of BUFx12f there (95% of the bin),
# where detailed routing stalled near 1,200 violations after 11 passes.
# Halfway (route_16), the gate's own net carried half of every run, and
# gen_link[1].gen_frame[7]'s ICGx4 drove 30.5 fF with a 103 ps edge routed.
# Other copies stay beside the buffer they replace, so that the net above takes
# one more pin for each and no more wire.
#
# Two kinds of wide feed are copied as well. One hangs on a branch net: route_16
# left eleven core bank feeds of 60 to 109 um on their branch nets, and eight of
# them were routed to 150 to 188 um. The other is the first net below a
# data-path gate: the one below core bank 8's gate, 70 um across, was routed
# over 174 um around the congested crossbar, and its 55 ps of wire and 185 ps
# edge made that bank's registers the latest of clk_core (479.1 ps at SS
# against a mean of 385.5).
set beside {}
set names [lmap net $feeds { $net getName }]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || $inst in [dict values $divided_gates]} {
    continue
  }
  set gated [[output_iterm $inst] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set loads [loads_of $gated]
  if {[llength $loads] != 1 || ![is_buffer [[[lindex $loads 0] getInst] getMaster]]} {
    continue
  }
  set first [[output_iterm [[lindex $loads 0] getInst]] getNet]
  if {$first eq "NULL" || [$first getName] in $names || [llength [loads_of $first]] < 2} {
    continue
  }
  if {![llength [lmap load [loads_of $first] { expr {[is_clock_sink $load] ? $load : [continue]} }]]} {
    lappend feeds $first
    lappend beside [$first getName]
  }
}

set limit [dbu $clock_feed_span]
set copies 0
# by name, since a list of database objects sorts by their addresses, which
# change from run to run
foreach name [lsort -unique [lmap net $feeds { $net getName }]] {
  set feed [$block findNet $name]
  set loads [loads_of $feed]
  if {[span [bounds $loads]] <= $limit} {
    continue
  }
  set inst [[driver_iterm $feed] getInst]
  set above [[input_iterm $inst] getNet]
  set share [expr {[llength [loads_of $above]] == 1 && $name ni $beside ? $clock_feed_share : 0.0}]
  lassign [group_loads $loads $limit $clock_feed_loads] groups boxes
  lassign [centre $inst] x y
  foreach group $groups box $boxes {
    lassign $box x0 y0 x1 y1
    set copy [new_buffer [$inst getMaster] feed_$copies $above [expr {$x + (($x0 + $x1) / 2 - $x) * $share}] \
      [expr {$y + (($y0 + $y1) / 2 - $y) * $share}]]
    foreach load $group {
      $load disconnect
      $load connect $copy
    }
    incr copies
  }
  puts [format "clock feed %s: %d loads over %.1f um on %d copies of its buffer" [$feed getName] [llength $loads] \
    [um [span [bounds $loads]]] [llength $groups]]
  prune $feed
  if {$name in $beside} {
    [[driver_iterm $above] getInst] swapMaster [[ord::get_db] findMaster $clock_copy_gate]
  }
}
puts "$copies feed buffers"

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

# Each table gets a buffer of its own, so that a leaf is not loaded with its
# 25 fF clock pin. The buffer is fed from the net above the nearest leaf whose
# arrival, plus the buffer stage, comes closest to the leaf's own, so that the
# table is clocked with its registers. It is placed beside the driver of that
# net and drives the run to the table itself. Placed beside the table, it hung
# up to 100 um of wire on a branch of the register tree, which delayed the
# other leaves of that branch by up to 40 ps. The run ends on a second buffer
# beside the table, which drives the clock pin. On the run alone, the edge at
# the pin was up to 200 ps at TT on placement parasitics.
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

  lassign [centre [[driver_iterm $feed] getInst]] feed_x feed_y
  set run [new_buffer $macro_buffer macro_$index $feed $feed_x $feed_y]
  set box [$inst getBBox]
  set offset [expr {[dbu 1.0] + [$macro_buffer getWidth] / 2}]
  if {$x > ([$box xMin] + [$box xMax]) / 2} {
    set pin_x [expr {[$box xMax] + $offset}]
  } else {
    set pin_x [expr {[$box xMin] - $offset}]
  }
  $pin connect [new_buffer $macro_buffer macro_pin_$index $run $pin_x $y]
  puts [format "%s/%s on clkbuf_macro_%d, fed from %s, leaf at %.1f ps, %.1f ps off" [$inst getName] $macro_clock_pin $index [$feed getName] $target $error]
  incr index
}

# delay buffers
# The builder pads every branch to the latest sink it knew, the half_link
# registers under the gate tree, and the divided gates have since moved up.
# The latest arrival that no trimming can lower sets a floor one skew limit
# below it, and each delay buffer is taken out, from the root down, while the
# earliest sink under it stays above the floor.
set latency [sink_latencies]
report_domains "before trimming" $latency

proc pin_delay {inst} {
  set name [$inst getName]
  set times {}
  foreach iterm [list [input_iterm $inst] [output_iterm $inst]] {
    set pin [get_pins $name/[[$iterm getMTerm] getName]]
    lappend times [[sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max] arrival]
  }
  return [expr {[lindex $times 1] - [lindex $times 0]}]
}

proc is_tree_load {load} {
  set inst [$load getInst]
  set master [$inst getMaster]
  if {![is_buffer $master] && !([string match ICG* [$master getName]] && [[$load getMTerm] getName] eq "CLK")} {
    return 0
  }
  return [expr {[[output_iterm $inst] getNet] ne "NULL"}]
}

proc tree_loads {net} {
  return [lmap load [loads_of $net] { expr {[is_tree_load $load] ? $load : [continue]} }]
}

# latest arrival under a net with every delay buffer above each sink removed
proc fixed_latest {net removable} {
  set latest 0.0
  foreach load [loads_of $net] {
    if {[dict exists $::latency $load]} {
      set latest [expr {max($latest, [dict get $::latency $load] - $removable)}]
    }
  }
  foreach load [tree_loads $net] {
    set inst [$load getInst]
    set output [[output_iterm $inst] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set below $removable
    if {[string match delaybuf_* [$inst getName]]} {
      set below [expr {$removable + [pin_delay $inst]}]
    }
    set latest [expr {max($latest, [fixed_latest $output $below])}]
  }
  return $latest
}

proc earliest {net} {
  if {[info exists ::earliest_under([$net getName])]} {
    return $::earliest_under([$net getName])
  }
  set time ""
  foreach load [loads_of $net] {
    if {[dict exists $::latency $load]} {
      set value [dict get $::latency $load]
    } elseif {[is_tree_load $load]} {
      set value [earliest [[output_iterm [$load getInst]] getNet]]
    } else {
      continue
    }
    if {$value ne "" && ($time eq "" || $value < $time)} {
      set time $value
    }
  }
  set ::earliest_under([$net getName]) $time
  return $time
}

proc trim {loads net shift} {
  foreach load $loads {
    set inst [$load getInst]
    set output [[output_iterm $inst] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set first [earliest $output]
    if {$first eq ""} {
      continue
    }
    if {[string match delaybuf_* [$inst getName]] && [is_buffer [$inst getMaster]]} {
      set delay [pin_delay $inst]
      if {$first - $shift - $delay >= $::floor} {
        set below [loads_of $output]
        foreach iterm $below {
          $iterm disconnect
          $iterm connect $net
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr ::trimmed
        trim [lmap iterm $below { expr {[is_tree_load $iterm] ? $iterm : [continue]} }] $net [expr {$shift + $delay}]
        continue
      }
    }
    trim [tree_loads $output] $output $shift
  }
}

set delay_buffers [llength [lmap inst [$block getInsts] { expr {[string match delaybuf_* [$inst getName]] ? $inst : [continue]} }]]
set fixed [fixed_latest $root 0.0]
set floor [expr {$fixed - ($clock_skew_limit - $clock_trim_margin) * 1e-12}]
set trimmed 0
trim [tree_loads $root] $root 0.0
puts [format "delay buffers: %d of %d removed, latest fixed arrival %.1f ps, floor %.1f ps" $trimmed $delay_buffers \
  [expr {$fixed * 1e12}] [expr {$floor * 1e12}]]
set latency [sink_latencies]
report_domains "after trimming" $latency

# far leaves
# A leaf buffer whose registers arrive more than a far-leaf limit after the
# mean of their domain, and whose feed driver lies more than the same
# distance away, is fed instead from the clock net nearest it that has the
# same gate above it, behind as many delay buffers as bring its registers
# to the mean. In route_12 two leaves of ungated clk_core registers at
# x = 29 um hung on a branch buffer at x = 134 um, 545 ps at SS against a
# mean of 413 ps, and carried every FF hold miss of the block.
proc gate_above {net} {
  set path {}
  while {1} {
    if {$net eq "NULL"} {
      return [list none $path]
    }
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      return [list port $path]
    }
    set inst [$driver getInst]
    if {![is_buffer [$inst getMaster]]} {
      return [list [$inst getName] $path]
    }
    lappend path [$inst getName]
    set net [[input_iterm $inst] getNet]
  }
}

# late arrival at a net's driver in ps, or nothing where the timer has none
proc net_arrival {net} {
  set driver [driver_iterm $net]
  set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [expr {[$path arrival] * 1e12}]
}

# late arrival at an instance pin in ps
proc pin_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  return [expr {[$path arrival] * 1e12}]
}

proc driver_distance {net x y} {
  lassign [centre [[driver_iterm $net] getInst]] dx dy
  return [expr {abs($dx - $x) + abs($dy - $y)}]
}

set far_leaf_limit [dbu $clock_far_leaf_distance]

# a chain of delay buffers from a clock net to a pin, evenly along the line
# from the net's driver to the pin's instance; returns the buffers
proc delay_chain {source stages x y pin} {
  lassign [centre [[driver_iterm $source] getInst]] cx cy
  set delay_master [[ord::get_db] findMaster $::clock_root_buffer]
  set buffers {}
  for {set index 0} {$index < $stages} {incr index} {
    set source [new_buffer $delay_master far_${::refed}_$index $source \
      [expr {$cx + ($x - $cx) * ($index + 1) / ($stages + 1)}] [expr {$cy + ($y - $cy) * ($index + 1) / ($stages + 1)}]]
    lappend buffers [[driver_iterm $source] getInst]
  }
  $pin connect $source
  return $buffers
}

proc remove_chain {buffers pin} {
  $pin disconnect
  foreach inst [lreverse $buffers] {
    set output [[output_iterm $inst] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
}

# Feeds the buffer that drives a net of clock sinks from a nearer, earlier
# clock net when its sinks arrive at least a lateness limit after their
# domain's mean and its feed driver is beyond the far-leaf distance.
proc refeed {kind name sinks domain limit} {
  set times [lmap sink $sinks { dict get $::latency $sink }]
  set block [ord::get_db_block]
  set net [$block findNet $name]
  set driver [driver_iterm $net]
  if {$driver eq "" || ![is_buffer [[$driver getInst] getMaster]]} {
    return 0
  }
  set leaf [$driver getInst]
  set late [expr {([mean $times] - [dict get $::domain_mean $domain]) * 1e12}]
  set feed [[input_iterm $leaf] getNet]
  lassign [centre $leaf] x y
  if {$late < $limit} {
    return 0
  }
  # a repeater's loads lie more than half the repeater rule's distance from
  # its feed driver by construction, and the repeater itself halfway there
  if {$kind eq "leaf" && [driver_distance $feed $x $y] <= $::far_leaf_limit} {
    return 0
  }
  lassign [gate_above $feed] gate above
  # candidates: clock nets of the same gate without clock sinks, driven by a
  # buffer within the limit, not below this buffer, and earlier than its
  # feed; the latest that arrives by the wanted time at the buffer's input,
  # or else the earliest
  set leaf_in [net_arrival $feed]
  set wanted [expr {[pin_arrival [input_iterm $leaf]] - $late}]
  set best ""
  set fallback ""
  foreach candidate [$block getNets] {
    if {[$candidate getSigType] ne "CLOCK" || $candidate eq $feed || $candidate eq $net} {
      continue
    }
    set candidate_driver [driver_iterm $candidate]
    if {$candidate_driver eq "" || ![is_buffer [[$candidate_driver getInst] getMaster]]} {
      continue
    }
    if {[driver_distance $candidate $x $y] > $::far_leaf_limit} {
      continue
    }
    # a leaf net, one already fed again among them, carries no branch
    if {[llength [lmap load [loads_of $candidate] { expr {[is_clock_sink $load] ? $load : [continue]} }]]} {
      continue
    }
    lassign [gate_above $candidate] candidate_gate candidate_path
    if {$candidate_gate ne $gate || [$leaf getName] in $candidate_path} {
      continue
    }
    set time [net_arrival $candidate]
    if {$time eq "" || $time >= $leaf_in} {
      continue
    }
    if {$time <= $wanted && ($best eq "" || $time > [lindex $best 1])} {
      set best [list $candidate $time]
    }
    if {$fallback eq "" || $time < [lindex $fallback 1]} {
      set fallback [list $candidate $time]
    }
  }
  if {$best eq ""} {
    set best $fallback
  }
  if {$best eq ""} {
    puts [format "far %s %s: %.1f ps after its domain's mean, no earlier clock net of %s within reach" $kind $name $late $gate]
    return 0
  }
  lassign $best candidate time
  # The buffer's input pin should arrive earlier by its sinks' lateness. The
  # chain starts at one delay step per buffer and is rebuilt with the count
  # corrected by the timed error, since the sharper edge of a short feed also
  # speeds up the buffer and the tree below it (route_13's tree: four buffers
  # for 43.9 ps brought a repeater's registers 30 ps under their mean).
  set pin [input_iterm $leaf]
  set target [expr {[dict get $::domain_mean $domain] * 1e12}]
  set stages [expr {max(0, round(($wanted - $time) / $::clock_delay_step))}]
  $pin disconnect
  set tried {}
  for {set round 0} {1} {incr round} {
    set chain [delay_chain $candidate $stages $x $y $pin]
    if {$round == 0} {
      prune $feed
    }
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set error [expr {[mean [lmap sink $sinks { pin_arrival $sink }]] - $target}]
    lappend tried [format "%d buffers %+.1f ps" $stages $error]
    set per [expr {$stages ? max(([pin_arrival $pin] - $time) / $stages, 8.0) : $::clock_delay_step}]
    set change [expr {round($error / $per)}]
    if {$change == 0 || $round == 3 || ($change > 0 && $stages == 0)} {
      break
    }
    set stages [expr {max(0, $stages - $change)}]
    remove_chain $chain $pin
  }
  puts [format "far %s %s: %.1f ps after its domain's mean, fed from %s (%.1f ps, %.1f um away) behind %d delay buffers (%s)" \
    $kind $name $late [$candidate getName] $time [um [driver_distance $candidate $x $y]] $stages [join $tried ", "]]
  incr ::refed
  return 1
}

set domain_mean [dict map {domain values} [domain_latencies $latency] { mean $values }]
set leaf_times [dict create]
dict for {iterm time} $latency {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  dict lappend leaf_times [[$iterm getNet] getName] [list $iterm [sink_domain $iterm]]
}
set refed 0
foreach name [lsort [dict keys $leaf_times]] {
  refeed leaf $name [lmap item [dict get $leaf_times $name] { lindex $item 0 }] \
    [lindex [dict get $leaf_times $name] 0 1] $clock_far_leaf_late
}
puts "$refed far leaves fed again"
if {$refed} {
  set latency [sink_latencies]
  report_domains "after far leaves" $latency
}

# stray registers
# A register that the repeater rule left on a repeater's net, alone or beside
# leaf buffers, moves onto the leaf net (a net of clock sinks only, not
# driven by a repeater) of its gate and domain whose driver lies nearest it,
# within the cluster diameter. In route_12 table 2's address register
# address_q[2] sat alone behind clkbuf_repeater_3, 45 um from it, at 74.7 ps
# of clock slew at TT (limit 60), while its nine siblings' leaf buffer stood
# 1.5 um away; in the tree of route_13 with far repeaters fed again, a status
# register on clknet_repeater_1 came out the earliest of clk_half.
proc is_leaf_net {net} {
  set loads [loads_of $net]
  if {![llength $loads]} {
    return 0
  }
  foreach load $loads {
    if {![is_clock_sink $load]} {
      return 0
    }
  }
  set driver [driver_iterm $net]
  return [expr {$driver ne "" && [is_buffer [[$driver getInst] getMaster]]
                && ![string match clkbuf_repeater_* [[$driver getInst] getName]]}]
}
set leaf_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [is_leaf_net $net]} {
    dict set leaf_nets [$net getName] [list [lindex [gate_above $net] 0] [sink_domain [lindex [loads_of $net] 0]]]
  }
}
set reach [dbu $clock_cluster_diameter]
set moved 0
foreach iterm [lsort -command {apply {{a b} {string compare [[$a getInst] getName] [[$b getInst] getName]}}} [dict keys $latency]] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set net [$iterm getNet]
  set driver [driver_iterm $net]
  if {$driver eq "" || ![string match clkbuf_repeater_* [[$driver getInst] getName]]} {
    continue
  }
  set gate [lindex [gate_above $net] 0]
  set domain [sink_domain $iterm]
  lassign [centre $inst] x y
  set best ""
  dict for {name key} $leaf_nets {
    if {$key ne [list $gate $domain]} {
      continue
    }
    set leaf [$block findNet $name]
    set distance [driver_distance $leaf $x $y]
    if {$distance <= $reach && ($best eq "" || $distance < [lindex $best 1])} {
      set best [list $leaf $distance]
    }
  }
  if {$best eq ""} {
    continue
  }
  lassign $best leaf distance
  set from [$net getName]
  $iterm disconnect
  $iterm connect $leaf
  prune $net
  puts [format "stray register %s: from %s to leaf %s, %.1f um away" [$inst getName] $from [$leaf getName] [um $distance]]
  incr moved
}
puts "$moved stray registers moved"
if {$moved} {
  set latency [sink_latencies]
  report_domains "after stray registers" $latency
}

# far repeaters
# A repeater carries a branch buffer's far loads; when the registers under it
# arrive late by more than a smaller limit, taken below the narrowest port
# register window (5% of the core period), the repeater is fed the same way,
# without the distance test, since its loads lie beyond half the repeater
# rule's distance from the feed driver by construction. In route_12 the
# status block's registers and the half reset synchronizer (x = 145 to 180 um)
# hung behind clkbuf_repeater_0 and _1 on level-4 buffers at x = 51 and 70 um,
# fed from x = 40 um, while the half_link gate sits at x = 93 um; the
# synchronizer was 125.7 ps after its port registers' mean at sign-off. Table
# 2's address registers hung behind clkbuf_repeater_2, 48 um from its feed
# and 66 ps after the clk_core mean in route_13's tree.
proc repeater_above {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![is_buffer [$inst getMaster]]} {
      return ""
    }
    if {[string match clkbuf_repeater_* [$inst getName]]} {
      return [[output_iterm $inst] getNet]
    }
    set net [[input_iterm $inst] getNet]
  }
  return ""
}
set domain_mean [dict map {domain values} [domain_latencies $latency] { mean $values }]
set branch_times [dict create]
dict for {iterm time} $latency {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  set net [repeater_above $iterm]
  if {$net ne ""} {
    dict lappend branch_times [$net getName] [list $iterm [sink_domain $iterm]]
  }
}
set far_leaves $refed
foreach name [lsort [dict keys $branch_times]] {
  refeed repeater $name [lmap item [dict get $branch_times $name] { lindex $item 0 }] \
    [lindex [dict get $branch_times $name] 0 1] $clock_far_branch_late
}
puts "[expr {$refed - $far_leaves}] far repeaters fed again"
if {$refed > $far_leaves} {
  set latency [sink_latencies]
  report_domains "after far repeaters" $latency
}

set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
check_placement -verbose
save_stage cts
