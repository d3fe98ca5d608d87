source [file dirname [info script]]/common.tcl
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "place"}]
set out_dir $build_dir/reports
file mkdir $out_dir
read_db [stage_db $stage]

# openroad's save_image needs a display, so KLayout draws the picture from a DEF
file mkdir $build_dir/image
set def $build_dir/image/${design}_$stage.def
write_def $def
set ::env(IMAGE_DEF) $def
set ::env(IMAGE_LEFS) [join [concat [list $tech_lef] $cell_lefs $macro_lefs] ,]
set ::env(IMAGE_PNG) $out_dir/${design}_$stage.png
exec klayout -zz -r [file dirname [info script]]/image.py >@ stdout 2>@ stderr

# where each unit's registers sit
set units {
  link_receiver {gen_link*}
  staging {staging* u_tower_staging*}
  crossbar {u_ring_crossbar*}
  configuration {u_config_decoder*}
  tables {u_lut_bank* capture_*}
  border {u_border_exchange* north_row* south_row*}
  grid {u_tower_grid* grid_row_north*}
  isolation {gen_cell* cell_sum*}
  region_sum {u_region_sum* region_*}
  selection {u_candidate_select* keepers*}
  rank {u_rank_lookup*}
  sort {u_candidate_sort* sorted*}
  result {u_result_output*}
  control {u_clock_control* u_status_block*}
}
set channel [open $build_dir/image/${design}_${stage}_units.txt w]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  foreach {unit patterns} $units {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        set box [$inst getBBox]
        puts $channel "$unit [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        break
      }
    }
  }
}
close $channel
set ::env(IMAGE_UNITS) $build_dir/image/${design}_${stage}_units.txt
set ::env(IMAGE_UNITS_PNG) $out_dir/${design}_${stage}_units.png
exec klayout -zz -r [file dirname [info script]]/image_units.py >@ stdout 2>@ stderr
