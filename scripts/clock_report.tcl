source [file dirname [info script]]/../flow/lib/common.tcl
source $::env(BLOCK_DIR)/clock.tcl

set corner $::env(CLOCK_REPORT_CORNER)
if {$corner ni $corners} {
  error "CLOCK_REPORT_CORNER is '$corner', not one of $corners"
}
set database $::env(CLOCK_REPORT_DB)
if {![file isfile $database]} {
  error "no database at $database"
}
set out_file $::env(CLOCK_REPORT_OUT)
set work_dir [file dirname $out_file]
file mkdir $work_dir
set figures [open $out_file w]

proc figure {args} {
  puts $::figures [join $args]
  flush $::figures
}

figure corner $corner
figure database $database

# targets
foreach {clock limit} $clock_insertion_limit {
  figure target insertion $clock $limit
}
figure target skew $clock_skew_limit
set clocks [dict keys $clock_insertion_limit]

# design
read_corners $corner
read_db $database

# sinks
set sinks {}
foreach pin [sta::all_registers -clock_pins] {
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  lappend sinks $pin
}
if {![llength $sinks]} {
  error "no register or SRAM clock pin in $database"
}

# clock tree
# a built tree leaves about one cluster of sinks on each clock net, so a net
# with more than four clusters' worth of sinks has no tree under it
set net_sinks {}
foreach pin $sinks {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net ne "NULL"} {
    dict incr net_sinks [$net getName]
  }
}
set widest_net ""
set widest_count 0
dict for {name count} $net_sinks {
  if {$count > $widest_count} {
    set widest_net $name
    set widest_count $count
  }
}
set tree_built [expr {$widest_count <= 4 * $clock_sink_clustering}]
figure tree [expr {$tree_built ? "built" : "none"}] $widest_count $widest_net

# parasitics
if {!$tree_built} {
  figure parasitics none
} else {
  set unrouted 0
  set nets 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getITermCount] + [$net getBTermCount] < 2} {
      continue
    }
    incr nets
    if {[$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  if {$unrouted == 0} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $work_dir/$design.spef
    read_spef $work_dir/$design.spef
    figure parasitics extracted
  } elseif {[info exists ::env(CLOCK_REPORT_ESTIMATE)] && $::env(CLOCK_REPORT_ESTIMATE) eq "1"} {
    puts "clock_report: $unrouted of $nets nets are not routed, so the clock tree is timed with placement parasitics"
    set_layer_parasitics
    estimate_parasitics -placement
    figure parasitics estimated $unrouted $nets
  } else {
    error "$unrouted of $nets nets in $database are not routed, and placement parasitics were not asked for"
  }
}

# constraints
if {$tree_built} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLOW_SDC)
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
foreach clock $clocks {
  if {[sta::find_clock $clock] eq "NULL"} {
    error "$::env(FLOW_SDC) defines no clock $clock"
  }
}
foreach clock [sta::all_clocks] {
  if {[get_full_name $clock] ni $clocks} {
    error "clock [get_full_name $clock] has no target in $::env(BLOCK_DIR)/clock.tcl"
  }
}

# latencies
# a sink's latency is the midpoint of its early and late clock arrival at
# its active edge, so the OCV derates of the SDC cancel; an ideal clock
# counts as zero, since STA still carries unbuffered delays in its arrivals
proc active_transition {pin} {
  set transition ""
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "Reg Clk to Q"} {
      set transition [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  return $transition
}

proc measure_latencies {} {
  global sinks latency ideal_sinks
  array unset latency
  set ideal_sinks 0
  sta::find_timing
  foreach pin $sinks {
    set name [get_full_name $pin]
    set transition [active_transition $pin]
    if {$transition eq ""} {
      error "no clock-to-output arc at $name"
    }
    set vertex [lindex [$pin vertices] 0]
    set arrivals {}
    set ideal 0
    foreach side {min max} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> clock mark kind]} {
          continue
        }
        if {$kind eq "ideal"} {
          set ideal 1
          set time 0.0
        } else {
          set edge_time [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
          set time [expr {([$path arrival] - $edge_time) * 1e12}]
        }
        if {[dict exists $arrivals $clock $side]} {
          set time [tcl::mathfunc::$side $time [dict get $arrivals $clock $side]]
        }
        dict set arrivals $clock $side $time
      }
      $paths finish
    }
    if {$ideal} {
      incr ideal_sinks
    }
    dict for {clock sides} $arrivals {
      if {![dict exists $sides min] || ![dict exists $sides max]} {
        error "$name has only one of its early and late $clock arrivals"
      }
      set latency($clock,$name) [expr {([dict get $sides min] + [dict get $sides max]) / 2}]
    }
  }
}

measure_latencies

# domains
set unclocked {}
foreach pin $sinks {
  set name [get_full_name $pin]
  set instance [get_full_name [get_cells -of_objects $pin]]
  set found 0
  set pin_object($name) $pin
  foreach clock $clocks {
    if {[info exists latency($clock,$name)]} {
      lappend domain($clock) $name
      set clock_pin($clock,$instance) $name
      set found 1
    }
  }
  if {!$found} {
    lappend unclocked $name
  }
}

# pairs
# a pair is a launching sink in the fan-in of a capturing sink's timed end;
# scan-in ends are skipped, since they are timed although scan_en holds the
# flops in capture, and the shift path carries no data in this mode
foreach launch $clocks {
  foreach capture $clocks {
    set pairs($launch,$capture) {}
    set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
      -group_path_count 1000000 -endpoint_path_count 1]
    foreach end $ends {
      set end_pin [get_property $end endpoint]
      if {[string first / [get_full_name $end_pin]] < 0 || [get_property $end_pin lib_pin_name] eq "SI"} {
        continue
      }
      set instance [get_full_name [get_cells -of_objects $end_pin]]
      if {![info exists clock_pin($capture,$instance)]} {
        continue
      }
      set capture_pin $clock_pin($capture,$instance)
      foreach start [get_fanin -to $end_pin -startpoints_only -flat -trace_arcs enabled] {
        set start_name [get_full_name $start]
        if {[info exists latency($launch,$start_name)]} {
          dict set pairs($launch,$capture) [list $start_name $capture_pin] 1
        }
      }
    }
  }
}

# case
if {[info exists ::env(CLOCK_REPORT_CASE)] && $::env(CLOCK_REPORT_CASE) ne ""} {
  set case_file $::env(CLOCK_REPORT_CASE)
  set channel [open $case_file]
  set lines [split [read $channel] \n]
  close $channel
  foreach line $lines {
    set line [string trim $line]
    if {$line eq "" || [string match #* $line]} {
      continue
    }
    if {![regexp {^late_register\s+(\S+)\s+(\S+)\s+([0-9.]+)$} $line -> launch capture shift]} {
      error "$case_file: unknown line '$line'"
    }
    if {![info exists pairs($launch,$capture)] || ![dict size $pairs($launch,$capture)]} {
      error "$case_file: no $capture sink takes data from $launch"
    }
    set chosen ""
    foreach pair [dict keys $pairs($launch,$capture)] {
      set name [lindex $pair 1]
      if {$chosen eq "" || $latency($capture,$name) > $latency($capture,$chosen)} {
        set chosen $name
      }
    }
    set before $latency($capture,$chosen)
    set buffers 0
    # insert_buffer crashes in this build unless it is given the new names
    while {$latency($capture,$chosen) < $before + $shift} {
      if {$buffers == 40} {
        error "$case_file: 40 buffers moved $chosen by less than $shift ps"
      }
      incr buffers
      insert_buffer -buffer_cell [lindex $clock_buffers 0] -load_pins $pin_object($chosen) \
        -buffer_name case_late_$buffers -net_name case_late_net_$buffers
      measure_latencies
    }
    figure case late_register $chosen $before $latency($capture,$chosen) $buffers
  }
}

# figures
foreach clock $clocks {
  if {![info exists domain($clock)]} {
    figure sinks $clock 0
    continue
  }
  set values {}
  foreach name $domain($clock) {
    lappend values [list $latency($clock,$name) $name]
  }
  set values [lsort -real -index 0 $values]
  set total 0.0
  foreach value $values {
    set total [expr {$total + [lindex $value 0]}]
  }
  lassign [lindex $values 0] low low_pin
  lassign [lindex $values end] high high_pin
  figure sinks $clock [llength $values]
  figure insertion $clock [format "%.1f %.1f %.1f" $low [expr {$total / [llength $values]}] $high] $low_pin $high_pin
  figure skew $clock [format %.1f [expr {$high - $low}]] $low_pin $high_pin
}

proc worst_pair {pair_lists} {
  set worst ""
  set count 0
  foreach {launch capture} $pair_lists {
    foreach pair [dict keys $::pairs($launch,$capture)] {
      lassign $pair start end
      incr count
      set skew [expr {$::latency($capture,$end) - $::latency($launch,$start)}]
      if {$worst eq "" || abs($skew) > abs([lindex $worst 0])} {
        set worst [list $skew $start $end]
      }
    }
  }
  if {$worst eq ""} {
    return 0
  }
  lassign $worst skew start end
  return [list $count [format %.1f [expr {abs($skew)}]] $start $end [format %.1f $skew]]
}

foreach launch $clocks {
  figure pairs $launch {*}[worst_pair [list $launch $launch]]
}
foreach first $clocks {
  foreach second [lrange $clocks [expr {[lsearch $clocks $first] + 1}] end] {
    figure cross $first $second {*}[worst_pair [list $first $second $second $first]]
  }
}
figure ideal $ideal_sinks
figure unclocked [llength $unclocked] {*}[lrange $unclocked 0 4]
figure end
close $figures
