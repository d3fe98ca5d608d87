# global routing
# M2 carries the pin access and the rail vias, so its guides are kept sparse
# and longer wires go up
set route_layer_adjustments {M2 0.60 M3 0.45 M4 0.20 M5 0.15 M6 0.15 M7 0.15}

# setup at SS is repaired on the global routes with room for the detailed
# routes. Detailed routing took 39.6 ps (route_10) and 49.2 ps (route_11)
# from the worst endpoint, and 88.6 ps from one path of the crossbar's
# select fan-out, whose long nets came out 15 to 25% over their estimate;
# with the margin the repair sizes the small drivers of those nets before
# the router sees them. On route_11's routes 117 endpoints had less than
# 50 ps, 105 of them in the crossbar.
set route_setup_margin 60

# hold at FF is repaired last on the global routes, with room for the
# detailed routes: route_3 lost up to 15 ps of hold slack between the two
set route_hold_margin 20

# slew and capacitance are repaired on the global routes to 20% under their
# limits: route_11's detailed routes took slews repaired to 288 ps (10%
# margin) up to 340 ps at SS on u_lut_bank.gen_table[0].u_table.write_data[14]/D
# and on scan enable pins, against the 320 ps limit
set route_slew_margin 20
