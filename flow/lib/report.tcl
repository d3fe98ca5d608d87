source [file dirname [info script]]/common.tcl
set out_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "$build_dir/reports"}]
file mkdir $out_dir

set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "place"}]
set slvt_limit [expr {[info exists ::env(SLVT_LIMIT_PCT)] ? $::env(SLVT_LIMIT_PCT) : 35.0}]

# timing is read at SS alone, with the sign-off SDC of functional mode
read_corners slow
read_db [stage_db $stage]
if {$stage eq "final"} {
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out_dir/${design}_$stage.spef
  read_spef $out_dir/${design}_$stage.spef
  # the port delays' reference pins are chosen again on the propagated tree
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  set parasitics "extracted parasitics, propagated clocks"
  set title "rct_slice after routing and fill"
} else {
  read_sdc $::env(FLOW_SDC)
  set_layer_parasitics
  estimate_parasitics -placement
  set parasitics "placement parasitics, ideal clocks"
  set title "rct_slice after placement and timing repair"
}
set block [ord::get_db_block]
set out_dir $out_dir/$stage
file mkdir $out_dir

set excerpt [open $out_dir/excerpt.txt w]
proc line {args} {
  puts $::excerpt [join $args]
  puts [join $args]
}

# cells
set counts [dict create total 0 standard 0 flops 0 scan 0 buffers 0 inverters 0 clock_gates 0 taps 0 macros 0 slvt 0]
set areas [dict create standard 0.0 taps 0.0 macros 0.0 slvt 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [master_area $master]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  dict incr counts total
  if {[$master isBlock]} {
    dict incr counts macros
    dict set areas macros [expr {[dict get $areas macros] + $area}]
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP"} {
    dict incr counts taps
    dict set areas taps [expr {[dict get $areas taps] + $area}]
    continue
  }
  dict incr counts standard
  dict set areas standard [expr {[dict get $areas standard] + $area}]
  if {[string match *_SL $name]} {
    dict incr counts slvt
    dict set areas slvt [expr {[dict get $areas slvt] + $area}]
  }
  if {[string match ICG* $name]} {
    dict incr counts clock_gates
  } elseif {[$master isSequential]} {
    dict incr counts flops
    if {[string match SDF* $name]} {
      dict incr counts scan
    }
  } elseif {[is_buffer $master]} {
    dict incr counts buffers
  } elseif {[is_inverter $master]} {
    dict incr counts inverters
  }
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used [expr {[dict get $areas standard] + [dict get $areas taps] + [dict get $areas macros]}]

line $title
line ""
line [format "instances        %6d" [dict get $counts total]]
line [format "standard cells   %6d  (%.0f um2), taps %d (%.0f um2) not included" [dict get $counts standard] \
  [dict get $areas standard] [dict get $counts taps] [dict get $areas taps]]
line [format "flops            %6d  (%d scan, %d without scan)" [dict get $counts flops] [dict get $counts scan] \
  [expr {[dict get $counts flops] - [dict get $counts scan]}]]
line [format "buffers          %6d  inverters %d, clock gates %d" [dict get $counts buffers] \
  [dict get $counts inverters] [dict get $counts clock_gates]]
line [format "macros           %6d  (%.0f um2)" [dict get $counts macros] [dict get $areas macros]]
line [format "die              %.3f x %.3f um, core %.3f x %.3f um, die aspect %.3f" [um [$die dx]] [um [$die dy]] \
  [um [$core dx]] [um [$core dy]] [expr {double([$die dx]) / [$die dy]}]]
line [format "utilization      %.1f%% (cells, taps and macros over the core)" [expr {100 * $used / $core_area}]]
set slvt_share [expr {100.0 * [dict get $counts slvt] / [dict get $counts standard]}]
line [format "SLVT share       %.1f%% of standard cells, %.1f%% of their area (limit %.0f%%)" $slvt_share \
  [expr {100 * [dict get $areas slvt] / [dict get $areas standard]}] $slvt_limit]
line ""

# timing
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
line [format "setup at SS, %s: worst slack %.1f ps, WNS %.1f ps, TNS %.1f ps" \
  $parasitics $setup_slack [expr {min(0.0, $setup_slack)}] $tns]
line [format "hold at SS, %s: worst slack %.1f ps" $parasitics $hold_slack]
line ""

# worst path of a class, picked from path ends sorted by slack; the full
# reports come last, since report_checks frees the path ends
proc path_summary {label ends start_kind end_kind {launch ""} {capture ""}} {
  set found ""
  foreach end $ends {
    if {[pin_kind [get_property $end startpoint]] ni $start_kind || [pin_kind [get_property $end endpoint]] ni $end_kind} {
      continue
    }
    if {$launch ne "" && ([clock_name [get_property $end startpoint_clock]] ne $launch
                          || [clock_name [get_property $end endpoint_clock]] ne $capture)} {
      continue
    }
    set found $end
    break
  }
  if {$found eq ""} {
    line [format "%-28s no path" $label]
    return
  }
  set cells {}
  foreach point [get_property $found points] {
    set pin [get_full_name [get_property $point pin]]
    if {[string first / $pin] >= 0} {
      lappend cells [string range $pin 0 [expr {[string last / $pin] - 1}]]
    }
  }
  set depth [expr {max(0, [llength [lsort -unique $cells]] - 2)}]
  line [format "%-28s slack %7.1f ps, %2d cells, %s -> %s" $label [get_property $found slack] $depth \
    [get_full_name [get_property $found startpoint]] [get_full_name [get_property $found endpoint]]]
  lappend ::reported [list [get_full_name [get_property $found startpoint]] [get_full_name [get_property $found endpoint]]]
}

proc clock_name {clock} {
  return [expr {$clock eq "NULL" || $clock eq "" ? "" : [get_property $clock full_name]}]
}

proc worst_ends {args} {
  return [find_timing_paths -path_delay max -sort_by_slack -group_path_count 5000 -endpoint_path_count 1 {*}$args]
}

proc pin_kind {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    return port
  }
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] eq "fakeram7_256x32"} {
    return macro
  }
  return register
}

file delete $out_dir/timing_paths.rpt
set reported {}
set macro_cells [get_cells -filter "ref_name == fakeram7_256x32" *]
set macro_inputs [get_pins -of_objects $macro_cells -filter "direction == input"]
set clocks {clk_core clk_half clk_quarter}

line "worst path by class (setup, SS)"
path_summary "input to register" [worst_ends -from [all_inputs] -to [all_registers -data_pins]] port register
set register_ends [worst_ends -from [all_registers -clock_pins] -to [all_registers -data_pins]]
foreach launch $clocks {
  foreach capture $clocks {
    path_summary "$launch to $capture" $register_ends register register $launch $capture
  }
}
path_summary "register to output" [worst_ends -to [all_outputs]] register port
path_summary "register to macro" [worst_ends -to $macro_inputs] register macro
path_summary "macro to register" [worst_ends -from $macro_cells] macro register
path_summary "macro to output" [worst_ends -from $macro_cells -to [all_outputs]] macro port
# paths across the table wall, which must keep a tenth of the period at SS
set wall_x0 ""
set wall_x1 ""
foreach cell $macro_cells {
  if {![string match *gen_table* [get_full_name $cell]]} {
    continue
  }
  set box [[sta::sta_to_db_inst $cell] getBBox]
  if {$wall_x0 eq "" || [$box xMin] < $wall_x0} {
    set wall_x0 [$box xMin]
  }
  if {$wall_x1 eq "" || [$box xMax] > $wall_x1} {
    set wall_x1 [$box xMax]
  }
}
proc pin_x {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    set box [[$::block findBTerm $name] getBBox]
  } else {
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
  }
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
set period [get_property [get_clocks clk_core] period]
set crossing 0
set worst_crossing ""
foreach end [find_timing_paths -path_delay max -sort_by_slack -group_path_count 100000 -endpoint_path_count 1] {
  set xs [pin_x [get_property $end startpoint]]
  set xe [pin_x [get_property $end endpoint]]
  set low [expr {min($xs, $xe)}]
  set high [expr {max($xs, $xe)}]
  if {($low < $wall_x0 && $high > $wall_x0) || ($low < $wall_x1 && $high > $wall_x1)} {
    incr crossing
    if {$worst_crossing eq ""} {
      set worst_crossing $end
    }
  }
}
if {$worst_crossing eq ""} {
  line "across the table wall         no path"
} else {
  line [format "%-28s slack %7.1f ps over %d endpoints (a tenth of the period is %.1f ps), %s -> %s" \
    "across the table wall" [get_property $worst_crossing slack] $crossing [expr {$period / 10.0}] \
    [get_full_name [get_property $worst_crossing startpoint]] [get_full_name [get_property $worst_crossing endpoint]]]
}

foreach pair $reported {
  lassign $pair from to
  set from_object [expr {[string first / $from] < 0 ? [get_ports $from] : [get_pins $from]}]
  set to_object [expr {[string first / $to] < 0 ? [get_ports $to] : [get_pins $to]}]
  report_checks -path_delay max -fields {fanout cap slew} -digits 1 -from $from_object -to $to_object \
    >> $out_dir/timing_paths.rpt
}

line ""
set times {}
foreach done {synth floorplan scan_replace global_place scan_stitch detail_place place cts scan_restitch cts_repair global_route
              detail_route eco_route eco_repair eco eco_setup final} {
  if {[file exists $build_dir/$done/runtime.txt]} {
    set channel [open $build_dir/$done/runtime.txt]
    lappend times [string trim [read $channel]]
    close $channel
  }
}
line "run times: [join $times {, }]"

close $excerpt
report_checks -path_delay max -group_path_count 20 -format end > $out_dir/timing_endpoints.rpt
report_tns > $out_dir/timing_summary.rpt
report_wns >> $out_dir/timing_summary.rpt

if {$slvt_share > $slvt_limit} {
  puts [format "FAIL SLVT share %.1f%% is over the %.0f%% limit" $slvt_share $slvt_limit]
  exit 1
}
