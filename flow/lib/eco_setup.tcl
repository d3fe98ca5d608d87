# SS setup repair on the routed block by threshold voltage swaps alone.
# The R, L and SL versions of a cell share their outline and pin shapes,
# so a swap keeps every route, and the slack measured here on the
# extraction of the FF ECO's routes is the slack that the block signs off
# with. Setup repair before the routes were final lost what it gained
# (route_9: +0.35 ps on wire-load estimates, -7.3 ps on the routes).
# The swaps are made here along each endpoint's worst path, as the FF
# stage makes its own: repair_timing with the vt_swap sequence crashed in
# this session on route_11's database (signal 11 in
# grt::GlobalRouter::addDirtyNet, called from dbInst::swapMaster, with no
# global routes loaded), while replace_cell, which the FF stage uses,
# did not.
source [file dirname [info script]]/common.tcl
source $::env(BLOCK_DIR)/clock.tcl
source $::env(BLOCK_DIR)/route.tcl
set ::clock_tree_built 1
set from $::env(ECO_FROM)
set stage $::env(ECO_TO)
file mkdir $build_dir/$stage
open_stage $from $stage slow
set_propagated_clock [all_clocks]
read_spef $build_dir/$from/${design}_repaired.spef
reread_flow_sdc $stage
set block [ord::get_db_block]

# the setup target at SS in ps: 3 ps above the sign-off limit of 0, for the
# difference between this extraction and the sign-off run's
set setup_target 3.0
set max_swaps 400

proc report_setup {title} {
  puts "\n$title, slow corner"
  report_worst_slack -max
  report_tns
  report_worst_slack -min
  report_tns -min
}

proc cell_outlines {} {
  set outlines [dict create]
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    dict set outlines [$inst getName] [list [$master getName] [$master getWidth] [$master getHeight]]
  }
  return $outlines
}

report_setup "after the FF ECO"
set before [cell_outlines]

# the next faster threshold voltage of a master, or "" if there is none
proc faster_cell {master} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem vt]} {
    return ""
  }
  set next [dict get {R L L SL SL ""} $vt]
  if {$next eq ""} {
    return ""
  }
  set cells [get_lib_cells -quiet */$stem$next]
  if {![llength $cells]} {
    return ""
  }
  return [lindex $cells 0]
}

proc max_slack {pin} {
  set ends [find_timing_paths -path_delay max -to $pin -group_path_count 1]
  if {![llength $ends]} {
    error "no setup path ends at [get_full_name $pin]"
  }
  return [get_property [lindex $ends 0] slack]
}

# combinational cells of the worst setup path, the slowest stage first
proc setup_path_cells {pin} {
  set end [lindex [find_timing_paths -path_delay max -to $pin -group_path_count 1] 0]
  set stages {}
  set previous ""
  foreach point [get_property $end points] {
    set p [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $p direction] eq "output" && $previous ne ""} {
      set name [get_full_name [get_cells -of_objects $p]]
      set inst [$::block findInst $name]
      if {$inst ne "NULL" && ![[$inst getMaster] isSequential]} {
        set net [[$inst findITerm [get_property $p lib_pin_name]] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
          lappend stages [list $name [expr {$arrival - $previous}]]
        }
      }
    }
    set previous $arrival
  }
  return [lmap item [lsort -real -decreasing -index 1 $stages] { lindex $item 0 }]
}

set swapped {}
set swaps 0
set unmended {}
set ends [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
  -slack_max $setup_target]
puts "[llength $ends] endpoints under $setup_target ps of setup slack at SS"
# a swap updates the timing and frees the path ends found before it, so the
# endpoints are kept by name
set endpoints [lmap end $ends { get_full_name [get_property $end endpoint] }]
foreach pin_name $endpoints {
  set pin [get_pins $pin_name]
  set slack [max_slack $pin]
  set start $slack
  while {$slack < $setup_target && $swaps < $max_swaps} {
    set changed 0
    foreach name [setup_path_cells $pin] {
      set inst [get_cells $name]
      set dbinst [$block findInst $name]
      # cells that the FF stage slowed keep their hold repair
      if {[$dbinst isDoNotTouch]} {
        continue
      }
      set faster [faster_cell [get_property [get_lib_cells -of_objects $inst] name]]
      if {$faster eq ""} {
        continue
      }
      replace_cell $inst $faster
      if {$name ni $swapped} {
        lappend swapped $name
      }
      incr swaps
      set changed 1
      break
    }
    if {!$changed} {
      break
    }
    set slack [max_slack $pin]
  }
  if {$slack < $setup_target} {
    lappend unmended [format "%s %.2f" $pin_name $slack]
  }
  if {$slack != $start} {
    puts [format "setup %s: %.2f ps -> %.2f ps" $pin_name $start $slack]
  }
}
puts "$swaps swaps to a faster threshold voltage on [llength $swapped] cells"
foreach line $unmended {
  puts "setup under the target after the swaps: $line ps"
}

# every change must be a swap in place
set changed_cells 0
dict for {name outline} [cell_outlines] {
  if {![dict exists $before $name]} {
    error "repair added $name, which has no route"
  }
  lassign [dict get $before $name] master width height
  if {[lindex $outline 0] eq $master} {
    continue
  }
  regsub {_ASAP7_75t_(R|L|SL)$} $master {} stem
  regsub {_ASAP7_75t_(R|L|SL)$} [lindex $outline 0] {} new_stem
  if {$stem ne $new_stem || [lindex $outline 1] != $width || [lindex $outline 2] != $height} {
    error "repair changed $name from $master to [lindex $outline 0], not a threshold voltage swap"
  }
  incr changed_cells
}
if {[dict size [cell_outlines]] != [dict size $before]} {
  error "repair removed cells"
}
puts "$changed_cells cells swapped to another threshold voltage"

# the FF stage's dont_touch marks kept its cells from the swaps above and
# go now: global_connect in the finish stage leaves a marked cell's supply
# pins unconnected (route_11: scan_in_11_buffer)
set cleared 0
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    incr cleared
  }
}
puts "$cleared dont_touch marks cleared"

save_stage $stage
report_setup "after the swaps"
