# fillers only, since decaps placed after routing can break spacing to wires
set filler_masters [lmap name {FILLERxp5 FILLER} { format %s_ASAP7_75t_%s $name $primary_vt }]
set cell_gds [lmap vt $vt_flavours { format %s/gds/asap7sc7p5t_28_%s_220121a.gds $platform_dir $vt }]
