source $::env(DESIGN_CONFIG)
set build_dir $::env(BUILD_DIR)
set_thread_count $threads
suppress_message STA 1212
suppress_message PPL 70

proc stage_db {stage} {
  return $::build_dir/$stage/$::design.odb
}

proc read_corners {{names {}}} {
  if {$names eq ""} {
    set names $::corners
  }
  define_corners {*}$names
  foreach corner $names {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_physical_views {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
}

# the flow times functional mode with test_mode and scan_en free, so that the
# shift paths are repaired too; the sign-off SDC holds both by case analysis,
# so the flow reads a copy without those two lines
proc read_flow_sdc {stage} {
  set channel [open $::env(FLOW_SDC)]
  set lines [split [read $channel] \n]
  close $channel
  set kept {}
  foreach line $lines {
    if {[regexp {^\s*set_case_analysis\s.*\m(test_mode|scan_en)\M} $line]} {
      continue
    }
    lappend kept $line
  }
  set copy $::build_dir/$stage/flow.sdc
  set channel [open $copy w]
  puts $channel [join $kept \n]
  close $channel
  read_sdc $copy
}

# The SDC ties each port's delay to a register clock pin near its clock's
# mean arrival (at_mean_arrival), chosen when the SDC is read. Read before
# the clocks are propagated, every pin ties and the choice is arbitrary:
# route_11's flow timed FF hold from link_data[120] to the tap register
# gen_link[7].u_link_receiver.taps[8] at +37.0 ps, where the sign-off run,
# and this session after a second read, had -12.3 ps. Every stage after
# the tree reads the SDC again once its clocks are propagated and its
# parasitics are set.
proc reread_flow_sdc {stage} {
  read_flow_sdc $stage
  set_propagated_clock [all_clocks]
}

proc set_layer_parasitics {} {
  source $::platform_dir/setRC.tcl
}

proc open_stage {input stage {corner_names {}}} {
  read_corners $corner_names
  read_db [stage_db $input]
  read_flow_sdc $stage
  set_layer_parasitics
  set_dont_use $::dont_use
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc save_stage {stage} {
  write_db [stage_db $stage]
}

proc is_buffer {master} {
  return [regexp {^(BUF|HB)} [$master getName]]
}

proc is_inverter {master} {
  return [regexp {^(INV|CKINV)} [$master getName]]
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

# clock domain of a register: the first divided-clock gate met on the way up
# its clock net, through buffers, inverters and data-path clock gates
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  if {![info exists ::net_domain([$net getName])]} {
    set ::net_domain([$net getName]) [net_domain $net]
  }
  return $::net_domain([$net getName])
}

proc net_domain {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set source [$driver getInst]
    foreach {domain pattern} $::clock_domains {
      if {[string match $pattern [$source getName]]} {
        return $domain
      }
    }
    set master [$source getMaster]
    if {[string match ICG* [$master getName]]} {
      set net [[$source findITerm CLK] getNet]
    } elseif {[is_buffer $master] || [is_inverter $master]} {
      set net [[input_iterm $source] getNet]
    } else {
      break
    }
  }
  return $::default_domain
}

proc is_synchronizer {inst} {
  foreach pattern $::synchronizer_patterns {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc master_area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# scan twin of a flop master from the scan map, or "" for none
proc scan_twin {master} {
  if {![regexp {^(\w+?)_(ASAP7_75t_\w+)$} [$master getName] -> base suffix]} {
    return ""
  }
  if {![dict exists $::scan_map $base]} {
    return ""
  }
  set twin [[ord::get_db] findMaster [dict get $::scan_map $base]_$suffix]
  return [expr {$twin eq "NULL" ? "" : $twin}]
}
