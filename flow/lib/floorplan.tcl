source [file dirname [info script]]/common.tcl
set block_dir $::env(BLOCK_DIR)

read_corners
read_physical_views
read_verilog $build_dir/synth/$design.v
link_design $design
read_flow_sdc floorplan
set_layer_parasitics
set_dont_use $dont_use

puts "netlist: [llength [[ord::get_db_block] getInsts]] instances"
check_setup

puts "\nsplit tie cells"
repair_tie_fanout [lindex [get_lib_pins */[join $tie_low /]] 0]
repair_tie_fanout [lindex [get_lib_pins */[join $tie_high /]] 0]

source $block_dir/floorplan.tcl

source $block_dir/pdn.tcl

report_design_area
save_stage floorplan
