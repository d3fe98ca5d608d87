# scan enable tree by location, built once global placement is done: one leaf
# buffer per bin, the leaves driven from the port buffer's net

proc scan_enable_net {block} {
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm SE] getNet]
    }
  }
  error "no scan flop found"
}

proc build_scan_enable_tree {block leaf_master bin_um} {
  set net [scan_enable_net $block]
  set master [[ord::get_db] findMaster $leaf_master]
  if {$master eq "NULL"} {
    error "no master $leaf_master"
  }
  set bin [dbu $bin_um]
  set driver [$net getFirstOutput]

  # sinks by bin
  set bins [dict create]
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver || ![$iterm isInputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend bins "[expr {$x / $bin}] [expr {$y / $bin}]" [list $iterm $x $y]
  }

  # one leaf buffer per bin, at the centre of its sinks
  set index 0
  dict for {key sinks} $bins {
    set sum_x 0
    set sum_y 0
    foreach sink $sinks {
      incr sum_x [lindex $sink 1]
      incr sum_y [lindex $sink 2]
    }
    set count [llength $sinks]
    set name scan_enable_leaf_$index
    set leaf [odb::dbInst_create $block $master $name]
    set leaf_net [odb::dbNet_create $block ${name}_net]
    $leaf setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $leaf setPlacementStatus PLACED
    foreach sink $sinks {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $leaf_net
    }
    [$leaf findITerm A] connect $net
    [$leaf findITerm Y] connect $leaf_net
    incr index
  }
  puts "scan enable tree: $index leaf buffers ($leaf_master, $bin_um um bins) on [$net getName]"
}
