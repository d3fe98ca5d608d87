source [file dirname [info script]]/common.tcl

read_db [stage_db floorplan]
set block [ord::get_db_block]

set scan_enable [$block findNet $scan_enable_port]
if {$scan_enable eq "NULL"} {
  error "no net $scan_enable_port"
}

# each flop makes way for its scan twin under the same name and on the same
# nets; the reset synchronizers keep their plain flops, and SI stays open until
# the chains are stitched after placement
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin $master]
  if {$twin eq ""} {
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      lappend kept "[$inst getName] ([$master getName])"
    }
    continue
  }
  if {[is_synchronizer $inst]} {
    lappend kept "[$inst getName] ([$master getName])"
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

puts "scan flops: $swapped"
puts "flops kept: [llength $kept]"
foreach name $kept {
  puts "  $name"
}

global_connect
report_design_area
save_stage scan_replace
