source [file dirname [info script]]/common.tcl
set stage $::env(FACTS_STAGE)
read_db [stage_db $stage]
set block [ord::get_db_block]
set out [open $::env(FACTS_FILE) w]

proc fact {args} {
  puts $::out [join $args \t]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# the cell or port behind a pin or net, through buffers and inverters
proc source_of {iterm} {
  return [source_of_net [$iterm getNet]]
}

proc source_of_net {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "port:[$bterm getName]"
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return none
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[is_buffer $master] || [is_inverter $master]} {
      set net [[input_iterm $inst] getNet]
      continue
    }
    return "inst:[$inst getName]/[[$driver getMTerm] getName]"
  }
  return none
}

# clock gates and root met on the way up a clock pin
proc clock_path {iterm} {
  set path {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      lappend path "port:[$bterm getName]"
      return [join $path ,]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      lappend path [$inst getName]
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_buffer $master] || [is_inverter $master]} {
      set net [[input_iterm $inst] getNet]
    } else {
      lappend path [$inst getName]
      break
    }
  }
  return [join $path ,]
}

# settings
fact stage $stage
foreach name {utilization die_aspect die_margin macro_row_halo pair_channel signal_layers clock_layers
              horizontal_pin_layer vertical_pin_layer supply_pin_layer scan_chains tap_distance} {
  fact setting $name [set $name]
}

# outline, rows and area
fact die {*}[box_um [$block getDieArea]]
fact core {*}[box_um [$block getCoreArea]]
foreach row [$block getRows] {
  fact row {*}[box_um [$row getBBox]]
}
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    fact macro [$inst getName] [$master getName] [$inst getOrient] {*}[box_um [$inst getBBox]]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
fact area cells $cell_area taps $tap_area macros $macro_area

# ports and supply
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set kind [expr {[$bterm getSigType] in {POWER GROUND} ? "supply_pin" : "pin"}]
      fact $kind [$bterm getName] [[$box getTechLayer] getName] {*}[box_um $box]
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer eq "M5"} {
        fact strap [$net getName] $layer {*}[box_um $box]
      } else {
        set layers([$net getName],$layer) 1
      }
    }
  }
}
foreach key [lsort [array names layers]] {
  fact supply_layer {*}[split $key ,]
}

# registers
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  set clock [clock_path [$inst findITerm CLK]]
  set data [source_of [$inst findITerm D]]
  if {[$inst findITerm SI] ne "NULL"} {
    fact scan_flop [$inst getName] [$master getName] $clock [source_of [$inst findITerm SI]] [source_of [$inst findITerm SE]]
  } else {
    set clear [$inst findITerm RESETN]
    set clear [expr {$clear ne "NULL" ? [source_of $clear] : "none"}]
    fact flop [$inst getName] [$master getName] $clock $data $clear
  }
}
for {set index 0} {$index < $scan_chains} {incr index} {
  set bterm [$block findBTerm "$scan_out_port\[$index\]"]
  fact scan_out [$bterm getName] [source_of_net [$bterm getNet]]
}

close $out
