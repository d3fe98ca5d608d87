set here [file dirname [file normalize [info script]]]
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set session $::env(SESSION)
set corner_tag(slow) SS
set corner_tag(fast) FF

proc corner_libs {corner} {
  global library_dir corner_tag
  set tag $corner_tag($corner)
  return [list $library_dir/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz \
    $library_dir/asap7sc7p5t_SEQ_RVT_${tag}_nldm_220123.lib]
}

# corners and constraints
# the modes session gives each corner its own copy of the constraints, so each
# corner finds the source latency of clk_half by itself
switch $session {
  corners - fast {
    set corners [expr {$session eq "corners" ? {slow fast} : {fast}}]
    define_corners {*}$corners
    foreach corner $corners {
      foreach lib [corner_libs $corner] {
        read_liberty -corner $corner $lib
      }
    }
    read_verilog $here/corner_mix.v
    link_design corner_mix
    read_sdc $here/corner_mix.sdc
  }
  modes {
    set corners {slow fast}
    foreach corner $corners {
      foreach lib [corner_libs $corner] {
        read_liberty $lib
      }
    }
    read_verilog $here/corner_mix.v
    link_design corner_mix
    foreach corner $corners {
      read_sdc -mode ${corner}_mode $here/corner_mix.sdc
    }
    # read every mode before defining any scene, because a scene defined
    # between the two reads came out with no paths at all
    foreach corner $corners {
      define_scene $corner -mode ${corner}_mode -liberty [corner_libs $corner]
    }
  }
  default {
    error "unknown session $session"
  }
}

# hold paths into clk_half
set paths {
  core_to_half u_half_first
  half_to_half u_half_second
}

proc picoseconds {seconds} {
  return [format %.2f [expr {$seconds * 1e12}]]
}

proc hold_path {flop corner} {
  set path_end [find_timing_paths -path_delay min -scenes $corner -to $flop/D]
  if {[llength $path_end] != 1} {
    error "no hold path to $flop/D at $corner"
  }
  return $path_end
}

foreach {name flop} $paths {
  foreach corner $corners {
    report_checks -path_delay min -scenes $corner -format full_clock_expanded \
      -to $flop/D -digits 2

    set path_end [hold_path $flop $corner]
    set slack [$path_end slack]

    # the capture path starts at the gate output, with the source latency of clk_half
    set capture [$path_end target_clk_path]
    set capture_arrival [$capture arrival]
    set step $capture
    set hops 0
    while {[get_full_name [$step pin]] ne "u_half_icg/GCLK"} {
      set step [$step start_path]
      if {$step eq "NULL" || [incr hops] > 10} {
        error "capture path of $flop does not start at u_half_icg/GCLK"
      }
    }
    set source_latency [$step arrival]

    sta::set_crpr_enabled 0
    set pessimism [expr {$slack - [[hold_path $flop $corner] slack]}]
    sta::set_crpr_enabled 1

    puts [format "figure %s %s %s capture_arrival %s source_latency %s crpr %s slack %s" \
      $session $name $corner [picoseconds $capture_arrival] [picoseconds $source_latency] \
      [picoseconds $pessimism] [picoseconds $slack]]
  }
}
