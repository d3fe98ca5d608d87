# SS setup repair on the routed block by threshold voltage swaps alone.
# The R, L and SL versions of a cell share their outline and pin shapes,
# so a swap keeps every route, and the slack measured here on the
# extraction of the FF ECO's routes is the slack that the block signs off
# with. Setup repair before the routes were final lost what it gained
# (route_9: +0.35 ps on wire-load estimates, -7.3 ps on the routes).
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
set block [ord::get_db_block]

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
repair_timing -setup -sequence "vt_swap" -setup_margin $setup_margin -repair_tns $tns_end_percent

# every change must be a swap in place
set swapped 0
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
  incr swapped
}
if {[dict size [cell_outlines]] != [dict size $before]} {
  error "repair removed cells"
}
puts "$swapped cells swapped to another threshold voltage"

save_stage $stage
report_setup "after the swaps"
