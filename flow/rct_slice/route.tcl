# global routing
# The stock 25% adjustment left 40 gcells one or two tracks over, with 27% of
# the tracks used; 20% gives those spots the track or two.
set route_layer_adjustment 0.20
