source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/scan_enable_tree.tcl
open_stage scan_replace global_place
set block [ord::get_db_block]

# synthesis buffers go, every port gets one
remove_buffers
buffer_ports -buffer_cell $port_buffer

# scan enable
# its 10,500 loads stay off the net during placement: held dont_touch, the net
# still had its Steiner tree rebuilt after every repair inside timing-driven
# placement, which stalled the run for most of an hour
set scan_enable [scan_enable_net $block]
set scan_enable_loads {}
foreach iterm [$scan_enable getITerms] {
  if {[$iterm isInputSignal]} {
    lappend scan_enable_loads $iterm
  }
}
foreach iterm $scan_enable_loads {
  $iterm disconnect
}

global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left $cell_padding -pad_right $cell_padding

foreach iterm $scan_enable_loads {
  $iterm connect $scan_enable
}
build_scan_enable_tree $block $scan_enable_buffer 20.0
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area
save_stage global_place
