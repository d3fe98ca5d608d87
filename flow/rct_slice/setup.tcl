set design rct_slice
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

# libraries
# the first flavour gives the flops, the tie cells and the clock buffers
set vt_flavours {L R SL}
set primary_vt [lindex $vt_flavours 0]
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt $vt_flavours { format %s/lef/asap7sc7p5t_28_%s_1x_220121a.lef $platform_dir $vt }]
set macro_masters {fakeram7_256x32}
set macro_lefs [lmap name $macro_masters { format %s/lef/%s.lef $platform_dir $name }]
set macro_libs [lmap name $macro_masters { format %s/lib/NLDM/%s.lib $platform_dir $name }]
set site asap7sc7p5t

# corners: SS for setup, FF for hold
set corners {slow fast}
set corner_tag(slow) SS
set corner_tag(fast) FF

proc corner_libs {corner} {
  global platform_dir vt_flavours corner_tag macro_libs
  set tag $corner_tag($corner)
  set files {}
  foreach vt $vt_flavours {
    set vt_name [string map {SL SLVT L LVT R RVT} $vt]
    foreach group {AO INVBUF OA SIMPLE} date {211120 220122 211120 211120} {
      lappend files $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt_name}_${tag}_nldm_$date.lib.gz
    }
    lappend files $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt_name}_${tag}_nldm_220123.lib
  }
  return [concat $files $macro_libs]
}

# cells kept out of every stage
# DFFHQx4 and DFFLQx4 have no scan twin, so flops map to DFFHQN, which SDFH replaces
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQx4_*}
set synth_dont_use [concat $dont_use SDF*]
set tie_high [list TIEHIx1_ASAP7_75t_$primary_vt H]
set tie_low [list TIELOx1_ASAP7_75t_$primary_vt L]
set tap_master TAPCELL_ASAP7_75t_$primary_vt
set port_buffer BUFx4_ASAP7_75t_$primary_vt

# synthesis
set abc_script $::env(FLOW_HOME)/scripts/abc_speed.script
set abc_period_ps 900
set abc_driver BUFx2_ASAP7_75t_$primary_vt
set abc_load_ff 3.898

# layers
set signal_layers M2-M7
set clock_layers M4-M7
set horizontal_pin_layer M4
set vertical_pin_layer M5
set supply_pin_layer M7
set layer_adjustment 0.25

# floorplan
# the outline was derived at 54% utilization from the netlist of the RTL
# freeze and is held at that size whatever the netlist becomes
set utilization 0.54
set frozen_die {269.514 132.840}
set die_aspect 2.0
set die_margin 4.32
set tap_distance 25
set macro_row_halo 2.0
set pair_channel 8.64

# scan
set scan_chains 16
set scan_enable_port scan_en
set scan_enable_buffer BUFx12f_ASAP7_75t_$primary_vt
set scan_in_port scan_in
set scan_out_port scan_out
set scan_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}
set synchronizer_patterns {*u_core_reset.stages* *u_half_reset.stages* *u_quarter_reset.stages*}
set clock_domains {
  half_link  *u_half_link_gate.u_icg
  half_north *u_half_north_gate.u_icg
  half_south *u_half_south_gate.u_icg
  quarter    *u_quarter_gate.u_icg
}
set default_domain core

# placement
set place_density 0.60
set cell_padding 0

# timing repair
set setup_margin 0
set slew_margin 10
set cap_margin 10
set tns_end_percent 100
