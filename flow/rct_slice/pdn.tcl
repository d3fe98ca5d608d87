add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps; M7 carries the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0

# A pair channel's short rows can fall between two 5.4 um M5 straps, so every
# channel gets its own VDD and VSS pair on its centreline.
set strap_pair [expr {0.12 + 0.072 + 0.12}]
foreach channel $pair_channels {
  set centre [expr {([lindex $channel 0] + [lindex $channel 1]) / 2}]
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $width -number_of_straps 1 \
    -offset [expr {$centre - $core_x0 - $strap_pair / 2}]
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 arrays break the via spacing rule, so the cut pitch is set
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# macros: M5 straps across each macro reach its M4 supply pins
define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains CORE \
  -halo [lrepeat 4 $macro_row_halo]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
global_connect
