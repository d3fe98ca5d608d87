# The violations that the SS ECO's routing left, and the nets that it left
# without a wire, are routed again in a session of its own, since the router of that session kept its shorts
# through later rounds (route_10). The nets named in its report lose their
# wires and keep their guides; every other net keeps its wires and no guide.
# A router in a new session can stop on a pin without access (DRT-1231) on a
# net that it does not route; the pin's net is then added to the list and
# the session ends with exit code 3, so that make starts it again.
source [file dirname [info script]]/common.tcl
source $::env(BLOCK_DIR)/clock.tcl
source $::env(BLOCK_DIR)/route.tcl
set ::clock_tree_built 1
set from $::env(ECO_FROM)
set stage $::env(ECO_TO)
file mkdir $build_dir/$stage
open_stage $from $stage slow
set block [ord::get_db_block]
source [file dirname [info script]]/route_nets.tcl

# nets to route
set nets [marker_nets $build_dir/$from/route_drc.rpt]
set access_nets $build_dir/$stage/access_nets.txt
if {[file exists $access_nets]} {
  set channel [open $access_nets]
  foreach name [split [string trim [read $channel]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "net $name of $access_nets is missing"
    }
    dict set nets $name $net
  }
  close $channel
}

# In route_10 the SS ECO's session left 407 nets without a wire, most
# likely neighbours of its violations whose wires its router ripped up and
# could not route again without a guide; they are routed here as well.
set unrouted 0
foreach net [$block getNets] {
  if {[routed_net $net] && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
      && ![dict exists $nets [$net getName]]} {
    dict set nets [$net getName] $net
    incr unrouted
  }
}
puts "$unrouted nets without a wire"

set left 0
if {[dict size $nets]} {
  foreach net [$block getNets] {
    $net clearGuides
  }
  read_guides $build_dir/$from/all.guide
  set cleared 0
  foreach net [$block getNets] {
    if {![dict exists $nets [$net getName]] && [llength [$net getGuides]]} {
      $net clearGuides
      incr cleared
    }
  }
  dict for {name net} $nets {
    if {![llength [$net getGuides]]} {
      error "net $name has no guide in $build_dir/$from/all.guide"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "routing [dict size $nets] nets again, guides cleared on $cleared"

  if {[catch {detailed_route -output_drc $build_dir/$stage/route_drc.rpt -droute_end_iter 64 -verbose 1} message]} {
    if {![regexp {Pin (\S+) does not have access point} $message -> pin]} {
      error "routing stopped: $message"
    }
    set net [pin_net $pin]
    if {[dict exists $nets [$net getName]]} {
      error "routing stopped on $pin of a net that it routes: $message"
    }
    set channel [open $access_nets a]
    puts $channel [$net getName]
    close $channel
    puts "routing stopped on $pin without access, its net [$net getName] is added"
    exit 3
  }
  set left [drt::detailed_route_num_drvs]
} else {
  puts "no violation left by the SS ECO, nothing to route"
}

set antennas [check_antennas -report_file $build_dir/$stage/antenna.rpt]
set routed [design_is_routed -verbose]
save_stage $stage
if {$left || $antennas || !$routed} {
  error "$left router and $antennas antenna violations remain, every net routed: $routed"
}
