# fillers only, since decaps placed after routing can break spacing to wires;
# every flavour, because a gap takes the implant of the cells beside it
set filler_masters {}
foreach vt $vt_flavours {
  foreach name {FILLERxp5 FILLER} {
    lappend filler_masters ${name}_ASAP7_75t_$vt
  }
}
set cell_gds [lmap vt $vt_flavours { format %s/gds/asap7sc7p5t_28_%s_220121a.gds $platform_dir $vt }]
