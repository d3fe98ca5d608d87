# global routing
# M2 carries the pin access and the rail vias, so its guides are kept sparse
# and longer wires go up
set route_layer_adjustments {M2 0.60 M3 0.45 M4 0.20 M5 0.15 M6 0.15 M7 0.15}

# hold at FF is repaired last on the global routes, with room for the
# detailed routes: route_3 lost up to 15 ps of hold slack between the two
set route_hold_margin 20
