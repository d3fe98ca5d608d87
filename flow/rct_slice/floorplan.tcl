set block [ord::get_db_block]
set db [ord::get_db]

foreach lib [$db getLibs] {
  set row_site [$lib findSite $site]
  if {$row_site ne "NULL"} {
    break
  }
}
set site_width [um [$row_site getWidth]]
set row_height [um [$row_site getHeight]]

# netlist area, with the growth of every flop that scan replacement swaps
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set twin [scan_twin $master]
  if {$twin ne "" && ![is_synchronizer $inst]} {
    set scan_growth [expr {$scan_growth + [master_area $twin] - [master_area $master]}]
  }
}

# macros by role
set tables [dict create]
set rank_tables [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[string match *gen_table*u_macro* $name]} {
    set indices [lmap {match index} [regexp -all -inline {\[(\d+)\\?\]} $name] { set index }]
    if {[llength $indices] == 1} {
      set table [lindex $indices 0]
    } elseif {[llength $indices] == 2} {
      set table [expr {2 * [lindex $indices 0] + [lindex $indices 1]}]
    } else {
      error "table index not found in $name"
    }
    dict set tables $table $inst
  } elseif {[string match *u_rank_lookup*u_isolated_table*u_macro* $name]} {
    dict set rank_tables north $inst
  } elseif {[string match *u_rank_lookup*u_nonisolated_table*u_macro* $name]} {
    dict set rank_tables south $inst
  }
}
if {[dict size $tables] != 20 || [tcl::mathfunc::min {*}[dict keys $tables]] != 0
    || [tcl::mathfunc::max {*}[dict keys $tables]] != 19} {
  error "expected linearization tables 0 to 19, found [lsort -integer [dict keys $tables]]"
}
if {[dict size $rank_tables] != 2} {
  error "expected two rank tables, found [dict keys $rank_tables]"
}

set macro_master [[dict get $tables 0] getMaster]
set macro_width [um [$macro_master getWidth]]
set macro_height [um [$macro_master getHeight]]

# taps: two end caps on every row segment, and a tap every second tap
# distance along a segment, since tapcell staggers them row by row
proc tap_estimate {width height} {
  global row_height tap_distance macro_height macro_width macro_row_halo pair_channel
  set rows [expr {int($height / $row_height)}]
  set wall_rows [expr {int(2 * ($macro_height + $macro_row_halo) / $row_height)}]
  set open_rows [expr {$rows - $wall_rows}]
  set wall_width [expr {5 * (2 * $macro_width + $pair_channel)}]
  set end_caps [expr {2 * ($open_rows + 7 * $wall_rows)}]
  set taps [expr {$open_rows * int($width / (2 * $tap_distance))}]
  incr taps [expr {$wall_rows * int(($width - $wall_width - $macro_width) / (2 * $tap_distance))}]
  return [expr {$end_caps + $taps}]
}

# outline
# the wall's macros sit on rows and on M4 tracks, which repeat every 2.16 um
# (row height 0.27, M4 pitch 0.048), so the core height leaves the north
# macros 0.12 um below the core edge, less than a row; the die is die_aspect
# times as wide as it is high, and the core width keeps the area
set tap_area [master_area [$db findMaster $tap_master]]
set macro_grid 2.16
set macro_rest [expr {fmod($macro_height, $macro_grid)}]
set height_rest [expr {$row_height * ceil($macro_rest / $row_height)}]
set taps 0
foreach pass {1 2} {
  set core_target [expr {($cell_area + $scan_growth + $taps * $tap_area + $macro_area) / $utilization}]
  set a $die_aspect
  set m $die_margin
  set height [expr {(-2 * $m * ($a - 1) + sqrt(4 * $m * $m * ($a - 1) ** 2 + 4 * $a * $core_target)) / (2 * $a)}]
  set height [expr {$height_rest + $macro_grid * round(($height - $height_rest) / $macro_grid)}]
  set width [expr {$site_width * round($core_target / $height / $site_width)}]
  set taps [tap_estimate $width $height]
}
puts [format "cells %.1f um2, scan growth %.1f um2, taps about %d (%.1f um2), macros %.1f um2" \
  $cell_area $scan_growth $taps [expr {$taps * $tap_area}] $macro_area]
puts [format "derived core %.3f x %.3f um (%.1f um2 for %.1f um2 at %.0f%%)" \
  $width $height [expr {$width * $height}] $core_target [expr {100 * $utilization}]]

# frozen outline
lassign $frozen_die die_x1 die_y1
set core_x0 $die_margin
set core_y0 $die_margin
set core_x1 [expr {$die_x1 - $die_margin}]
set core_y1 [expr {$die_y1 - $die_margin}]
set width [expr {$core_x1 - $core_x0}]
set height [expr {$core_y1 - $core_y0}]
if {$height < 2 * $macro_height + 20} {
  error "core height $height um leaves no channel between the north and south tables"
}
puts [format "core %.3f x %.3f um, %.1f%% utilization, die %.3f x %.3f um, aspect %.3f" \
  $width $height [expr {100 * $core_target * $utilization / ($width * $height)}] \
  $die_x1 $die_y1 [expr {$die_x1 / $die_y1}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

# data flow: cells in the fan-in of the linearization tables (receivers,
# staging, crossbar, configuration) go west of the wall, cells in their fan-out
# (grid, isolation, sums, ranking, results) east of it; the east side is sized
# to hold its cells at the placement density, and the wall and the west side
# take the rest, since the crossbar feeds the tables along the wall's channel
proc data_nets {inst io} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND CLOCK} && [$mterm getIoType] eq $io} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc cone {nets direction} {
  set reached [dict create]
  set pin_io [expr {$direction eq "forward" ? "INPUT" : "OUTPUT"}]
  set next_io [expr {$direction eq "forward" ? "OUTPUT" : "INPUT"}]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || [info exists seen($net)] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set seen($net) 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set mterm [$iterm getMTerm]
        if {[[$inst getMaster] isBlock] || [dict exists $reached $inst]
            || [$mterm getSigType] eq "CLOCK" || [$mterm getIoType] ne $pin_io} {
          continue
        }
        dict set reached $inst 1
        lappend next {*}[data_nets $inst $next_io]
      }
    }
    set nets $next
  }
  return $reached
}

set table_reads {}
set table_writes {}
foreach inst [dict values $tables] {
  lappend table_reads {*}[data_nets $inst OUTPUT]
  lappend table_writes {*}[data_nets $inst INPUT]
}
set downstream [cone $table_reads forward]
set upstream [cone $table_writes backward]
set side_area [dict create west 0.0 east 0.0 other 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set side other
  if {[dict exists $upstream $inst]} {
    set side west
  } elseif {[dict exists $downstream $inst]} {
    set side east
  }
  dict set side_area $side [expr {[dict get $side_area $side] + [master_area $master]}]
}
set east_share [expr {([dict get $side_area east] + [dict get $side_area other] / 2) / $cell_area}]
puts [format "data flow: %.0f um2 ahead of the tables, %.0f um2 after them, %.0f um2 in neither, east share %.2f" \
  [dict get $side_area west] [dict get $side_area east] [dict get $side_area other] $east_share]

set pair_width [expr {2 * $macro_width + $pair_channel}]
set wall_width [expr {5 * $pair_width}]
set rank_area [expr {2 * $macro_width * $macro_height}]
set east_width [expr {($east_share * ($cell_area + $scan_growth) / $place_density + $rank_area) / $height}]
set wall_x0 [expr {$core_x1 - $east_width - $wall_width}]

proc place_fixed {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
}

proc snap_up {x} {
  global core_x0 site_width
  return [expr {$core_x0 + $site_width * ceil(($x - $core_x0) / $site_width - 1e-6)}]
}

set south_y $core_y0
set north_y [expr {$core_y1 - $height_rest - $macro_height + $macro_rest}]
set x [snap_up $wall_x0]
set pair_channels {}
for {set pair 0} {$pair < 5} {incr pair} {
  set west_x $x
  set east_x [snap_up [expr {$west_x + $macro_width + $pair_channel}]]
  lappend pair_channels [list [expr {$west_x + $macro_width}] $east_x]
  foreach ring [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] y [list $south_y $north_y] {
    place_fixed [dict get $tables [expr {2 * $ring}]] $west_x $y MY
    place_fixed [dict get $tables [expr {2 * $ring + 1}]] $east_x $y R0
  }
  set x [snap_up [expr {$east_x + $macro_width}]]
}
set wall_x1 $x

# rank tables in the east corners, pins facing the sort
set rank_x [expr {$core_x0 + $site_width * floor(($core_x1 - $macro_width - $core_x0) / $site_width)}]
place_fixed [dict get $rank_tables north] $rank_x $north_y R0
place_fixed [dict get $rank_tables south] $rank_x $south_y R0

foreach inst [concat [dict values $tables] [dict values $rank_tables]] {
  set box [$inst getBBox]
  puts [format "macro %s %s at %.3f %.3f" [$inst getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
}
puts [format "wall %.3f to %.3f um, pair channels %s" $wall_x0 $wall_x1 \
  [join [lmap channel $pair_channels { format "%.3f-%.3f" {*}$channel }] ", "]]

# pins
proc place_ports {ports edge from to} {
  global die_x1 die_y1 horizontal_pin_layer vertical_pin_layer
  # M4 and M5 tracks both start at 0.012 um, 0.048 um apart
  set offset 0.012
  set pitch 0.048
  if {$edge in {west east}} {
    set layer $horizontal_pin_layer
    set size {0.096 0.024}
  } else {
    set layer $vertical_pin_layer
    set size {0.024 0.096}
  }
  set count [llength $ports]
  set step [expr {($to - $from) / $count}]
  if {$step < 2 * $pitch} {
    error "[llength $ports] ports do not fit on the $edge edge between $from and $to"
  }
  set index 0
  foreach port $ports {
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [expr {$offset + $pitch * round(($along - $offset) / $pitch)}]
    switch $edge {
      west { set location [list 0 $along] }
      east { set location [list $die_x1 $along] }
      south { set location [list $along 0] }
      north { set location [list $along $die_y1] }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
    incr index
  }
}

proc bus {name first last} {
  set bits {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# links from south to north, each link's 16 bits beside its marker
set west_ports crossing_strobe
for {set link 0} {$link < 10} {incr link} {
  lappend west_ports {*}[bus link_data [expr {16 * $link}] [expr {16 * $link + 15}]] "link_marker\[$link\]"
}
place_ports $west_ports west [expr {$core_y0 + 1}] [expr {$core_y1 - 1}]

# results between the rank tables
set east_ports [concat result_first result_valid [bus result_data 0 63]]
place_ports $east_ports east [expr {$south_y + $macro_height + $macro_row_halo}] [expr {$north_y - $macro_row_halo}]

# border rows by eta ring, above the east end of the wall and the tower grid
set border_x0 [expr {([lindex $pair_channels end 0] + [lindex $pair_channels end 1]) / 2}]
set border_x1 [expr {$rank_x - $macro_row_halo}]
foreach side {north south} {
  set ports {}
  for {set ring 0} {$ring < 10} {incr ring} {
    lappend ports {*}[bus ${side}_in [expr {8 * $ring}] [expr {8 * $ring + 7}]]
    lappend ports {*}[bus ${side}_out [expr {8 * $ring}] [expr {8 * $ring + 7}]]
  }
  place_ports $ports $side $border_x0 $border_x1
}

# clock, reset and test ports west of the wall
set test_ports {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend test_ports "$scan_in_port\[$chain\]" "$scan_out_port\[$chain\]"
}
lappend test_ports $scan_enable_port test_mode clk_scan rst_n clk_core
place_ports $test_ports south [expr {$core_x0 + 1}] [expr {$wall_x0 - 1}]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a place: $unplaced"
}

# keep-outs
# global placement filled the pair channels with crossbar and staging flops and
# left no room for the table address and capture registers and the hold buffers
# the table inputs need, so the channels between facing macros are kept free
# for the placer; the legalizer and the resizer may still use them
foreach channel $pair_channels {
  foreach band [list [list $south_y [expr {$south_y + $macro_height}]] [list $north_y [expr {$north_y + $macro_height}]]] {
    set blockage [odb::dbBlockage_create $block [dbu [lindex $channel 0]] [dbu [lindex $band 0]] \
      [dbu [lindex $channel 1]] [dbu [lindex $band 1]]]
    $blockage setSoft
  }
}

# taps and row halos
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo

set tap_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} {
    incr tap_count
  }
}
puts "taps placed: $tap_count (estimate $taps)"
