# The nets that the SS ECO changed are routed in a session of their own,
# with their guides, while every other net keeps its wires and no guide.
# A router in a new session can stop on a pin without access (DRT-1231) on
# a net that it does not route. The session then ends with exit code 3, and
# eco_route.sh starts it again with that pin's net among the nets to route.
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
set nets [dict create]
set access_pins $build_dir/$stage/access_pins.txt
if {[file exists $access_pins]} {
  set channel [open $access_pins]
  foreach pin [split [string trim [read $channel]] \n] {
    set net [pin_net $pin]
    puts "pin $pin without access: net [$net getName] is routed again"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  close $channel
}
foreach net [$block getNets] {
  if {[routed_net $net] && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    dict set nets [$net getName] $net
  }
}

# guides of those nets alone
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
}
puts "routing [dict size $nets] nets without a wire, guides cleared on $cleared"

set left 0
if {[dict size $nets]} {
  if {[catch {detailed_route -output_drc $build_dir/$stage/route_drc.rpt -droute_end_iter 64 -verbose 1} message]} {
    # the caught message holds only the code; the pin is in the log
    if {$message ne "DRT-1231"} {
      error "routing stopped: $message"
    }
    exit 3
  }
  set left [drt::detailed_route_num_drvs]
}

set antennas [check_antennas -report_file $build_dir/$stage/antenna.rpt]
set routed [design_is_routed -verbose]
save_stage $stage
if {$left || $antennas || !$routed} {
  error "$left router and $antennas antenna violations remain, every net routed: $routed"
}
