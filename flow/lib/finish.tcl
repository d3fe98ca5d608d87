source [file dirname [info script]]/common.tcl
source $::env(BLOCK_DIR)/finish.tcl
set out_dir $build_dir/final

# the database is written before extraction, which drops the router's patches
read_db [stage_db eco_setup]
filler_placement $filler_masters
check_placement -verbose
global_connect

# every supply pin on a supply net: global_connect leaves the pins of a
# dont_touch instance as they are, and in route_11 the cell that the FF
# stage had swapped and marked (scan_in_11_buffer) kept VDD and VSS
# unconnected, which the sign-off run's IR check could not count
set unconnected {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unconnected]} {
  error "[llength $unconnected] supply pins on no net: [lrange $unconnected 0 9]"
}
save_stage final
write_def $out_dir/$design.def
write_verilog -remove_cells [concat $filler_masters $tap_master] $out_dir/$design.v
write_verilog -include_pwr_gnd -remove_cells [concat $filler_masters $tap_master] $out_dir/${design}_power.v

# stream out: standard cells from the kit's GDS, the tables as empty abstracts
set tech_copy $out_dir/klayout_tech.lef
file copy -force $tech_lef $tech_copy
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
exec $python $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform_dir/KLayout/asap7.lyt --output $out_dir/klayout.lyt \
  --lef-files $tech_copy {*}$cell_lefs {*}$macro_lefs --reference-dir $out_dir >@ stdout 2>@ stderr
set ::env(GDS_ALLOW_EMPTY) fakeram.*
exec klayout -zz -rd design_name=$design -rd in_def=$out_dir/$design.def \
  -rd in_files=[join $cell_gds " "] -rd seal_file= -rd out_file=$out_dir/$design.gds \
  -rd tech_file=$out_dir/klayout.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
