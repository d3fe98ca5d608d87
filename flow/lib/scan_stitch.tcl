source [file dirname [info script]]/common.tcl
read_db [stage_db global_place]
set block [ord::get_db_block]
set db [ord::get_db]

# scan flops by clock domain
set members [dict create]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict lappend members [clock_domain $inst] $inst
  }
}
set flop_count 0
dict for {domain flops} $members {
  incr flop_count [llength $flops]
}

# chains per domain, in proportion to its flops and at least one each
set domains [dict keys $members]
if {[llength $domains] > $scan_chains} {
  error "[llength $domains] clock domains for $scan_chains chains"
}
set share [dict create]
foreach domain $domains {
  set exact [expr {double($scan_chains) * [llength [dict get $members $domain]] / $flop_count}]
  dict set share $domain [expr {max(1, int($exact))}]
  dict set remainder $domain [expr {$exact - int($exact)}]
}
while {[tcl::mathop::+ {*}[dict values $share]] < $scan_chains} {
  set best [lindex [lsort -real -decreasing -stride 2 -index 1 $remainder] 0]
  dict incr share $best
  dict set remainder $best -1.0
}
while {[tcl::mathop::+ {*}[dict values $share]] > $scan_chains} {
  set largest [lindex [lsort -integer -decreasing -stride 2 -index 1 $share] 0]
  dict incr share $largest -1
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# order within a chain: up the west half of its stripe and back down the east
# half, in 10 um bands of alternating direction, so that a chain starts and
# ends near the south edge, where the scan ports are
proc route_order {flops} {
  set band [dbu 10.0]
  set by_x [lsort -integer -index 1 [lmap inst $flops { list $inst {*}[centre $inst] }]]
  set half [expr {[llength $by_x] / 2}]
  set order {}
  foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {1 -1} {
    set keyed {}
    foreach item $part {
      lassign $item inst x y
      set row [expr {$y / $band}]
      set along [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list $inst [expr {$direction * $row}] $along]
    }
    foreach item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
      lappend order [lindex $item 0]
    }
  }
  return $order
}

set chains {}
foreach domain $domains {
  set flops [lsort -integer -index 1 [lmap inst [dict get $members $domain] { list $inst {*}[centre $inst] }]]
  set count [dict get $share $domain]
  set total [llength $flops]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set stripe [lmap item [lrange $flops $first $last] { lindex $item 0 }]
    lappend chains [list $domain [route_order $stripe]]
  }
}

# ports: chains and port pairs both from west to east
proc port_x {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [$box xMin]
}
set ports {}
for {set index 0} {$index < $scan_chains} {incr index} {
  lappend ports [list $index [port_x "$scan_in_port\[$index\]"]]
}
set ports [lsort -integer -index 1 $ports]
set chains [lsort -integer -index 2 [lmap chain $chains { list {*}$chain [lindex [centre [lindex $chain 1 0]] 0] }]]

# the net behind a scan input's buffer; one is added where buffer_ports left
# the unread port without
proc port_source {name} {
  global port_buffer
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [is_buffer [[[lindex $loads 0] getInst] getMaster]]} {
    return [[output_iterm [[lindex $loads 0] getInst]] getNet]
  }
  set plain [string map {[ _ ] ""} $name]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] "${plain}_buffer"]
  set source [odb::dbNet_create $block "${plain}_buffered"]
  [input_iterm $buffer] connect $net
  [output_iterm $buffer] connect $source
  place_near_port $buffer $bterm
  return $source
}

proc place_near_port {inst bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $inst setLocation [$box xMin] [expr {[$box yMax] + [dbu 5.0]}]
  $inst setPlacementStatus PLACED
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# the RTL ties the scan outputs low: the tie is cut off and the port's buffer
# (one is added where buffer_ports left none) takes the chain's last output
proc drive_port {name source} {
  global port_buffer
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set driver [driver_iterm $net]
  if {$driver ne "" && [is_buffer [[$driver getInst] getMaster]]} {
    set input [input_iterm [$driver getInst]]
    set old [$input getNet]
    $input disconnect
    $input connect $source
  } else {
    set old $net
    set plain [string map {[ _ ] ""} $name]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] "${plain}_buffer"]
    set port_net [odb::dbNet_create $block "${plain}_port"]
    $bterm disconnect
    $bterm connect $port_net
    [input_iterm $buffer] connect $source
    [output_iterm $buffer] connect $port_net
    place_near_port $buffer $bterm
  }
  remove_dead_driver $old
}

proc remove_dead_driver {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $net
}

# stitch
set report [open $build_dir/scan_stitch/chains.txt w]
foreach port $ports chain $chains {
  lassign $port index
  lassign $chain domain flops
  set source [port_source "$scan_in_port\[$index\]"]
  foreach inst $flops {
    [$inst findITerm SI] connect $source
    set source [output_net $inst]
  }
  if {[is_synchronizer [lindex $flops end]]} {
    error "chain $index ends on a synchronizer"
  }
  drive_port "$scan_out_port\[$index\]" $source
  puts $report "chain $index domain $domain length [llength $flops] first [[lindex $flops 0] getName] last [[lindex $flops end] getName]"
}
close $report
puts [exec cat $build_dir/scan_stitch/chains.txt]

save_stage scan_stitch
