# FF hold is repaired by threshold voltage swaps alone. The R, L and SL
# versions of a cell share outline and pin shapes, so the routes stay, and
# no router runs here: in a new session on a routed database it stopped on
# DRT-1231 (route_9). Swapped cells are marked dont_touch, so that the SS
# setup swaps after this stage leave them.
source [file dirname [info script]]/common.tcl
source $::env(BLOCK_DIR)/clock.tcl
source $::env(BLOCK_DIR)/route.tcl
set ::clock_tree_built 1
set from $::env(ECO_FROM)
set stage $::env(ECO_TO)
file mkdir $build_dir/$stage
open_stage $from $stage fast
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# the hold target at FF in ps: 3 ps above the sign-off limit of 0, for the
# difference between this extraction and the sign-off run's
set hold_target 3.0
set max_swaps 400

proc report_stage {title} {
  puts "\n$title, fast corner"
  report_worst_slack -max
  report_tns
  report_worst_slack -min
  report_tns -min
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# parasitics of the routes, which the swaps keep
define_process_corner -ext_model_index 0 X
set spef $build_dir/$stage/${design}_routed.spef
set ::env(EXTRACT_FROM) $from
set ::env(EXTRACT_SPEF) $spef
exec openroad -no_init -no_splash -threads $threads -exit [file dirname [info script]]/extract.tcl \
  >@ stdout 2>@ stderr
read_spef $spef
reread_flow_sdc $stage
report_stage "after the SS ECO"

# the next slower threshold voltage of a master, or "" if there is none
proc slower_cell {master} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem vt]} {
    return ""
  }
  set next [dict get {SL L L R R ""} $vt]
  if {$next eq ""} {
    return ""
  }
  set cells [get_lib_cells -quiet */$stem$next]
  if {![llength $cells]} {
    return ""
  }
  return [lindex $cells 0]
}

proc min_slack {pin} {
  set ends [find_timing_paths -path_delay min -to $pin -group_path_count 1]
  if {![llength $ends]} {
    error "no hold path ends at [get_full_name $pin]"
  }
  return [get_property [lindex $ends 0] slack]
}

# combinational cells of the worst hold path, endpoint first
proc hold_path_cells {pin} {
  set end [lindex [find_timing_paths -path_delay min -to $pin -group_path_count 1] 0]
  set cells {}
  foreach point [lreverse [get_property $end points]] {
    set p [get_property $point pin]
    if {[get_property $p direction] ne "output"} {
      continue
    }
    set name [get_full_name [get_cells -of_objects $p]]
    set inst [$::block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] isSequential]} {
      continue
    }
    set net [[$inst findITerm [get_property $p lib_pin_name]] getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      continue
    }
    if {$name ni $cells} {
      lappend cells $name
    }
  }
  return $cells
}

set swapped {}
set swaps 0
set unmended {}
set ends [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
  -slack_max $hold_target]
puts "[llength $ends] endpoints under $hold_target ps of hold slack at FF"
# a swap updates the timing and frees the path ends found before it, so the
# endpoints are kept by name
set endpoints [lmap end $ends { get_full_name [get_property $end endpoint] }]
foreach pin_name $endpoints {
  set pin [get_pins $pin_name]
  set slack [min_slack $pin]
  set start $slack
  while {$slack < $hold_target} {
    set changed 0
    foreach name [hold_path_cells $pin] {
      set inst [get_cells $name]
      set slower [slower_cell [get_property [get_lib_cells -of_objects $inst] name]]
      if {$slower eq "" || $swaps >= $max_swaps} {
        continue
      }
      set dbinst [$block findInst $name]
      if {[$dbinst isDoNotTouch]} {
        # a cell that an earlier endpoint slowed may be slowed again
        if {$name ni $swapped} {
          continue
        }
        unset_dont_touch $inst
      }
      set master [$dbinst getMaster]
      replace_cell $inst $slower
      set new [[$block findInst $name] getMaster]
      if {[$new getWidth] != [$master getWidth] || [$new getHeight] != [$master getHeight]} {
        error "$name: [$master getName] swapped to [$new getName], another outline"
      }
      set_dont_touch $inst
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
    set slack [min_slack $pin]
  }
  if {$slack < $hold_target} {
    lappend unmended [format "%s %.2f" $pin_name $slack]
  }
  if {$slack != $start} {
    puts [format "hold %s: %.2f ps -> %.2f ps" $pin_name $start $slack]
  }
}
puts "$swaps swaps to a slower threshold voltage on [llength $swapped] cells"
foreach line $unmended {
  puts "hold under the target after the swaps: $line ps"
}

save_stage $stage
file copy -force $spef $build_dir/$stage/${design}_repaired.spef
report_stage "after the FF swaps"
report_design_area
