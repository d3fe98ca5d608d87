# Parasitics of a routed stage, written as SPEF from a session of its own.
# Extraction orders the wires of the database that it works on and drops the
# router's patches (route_7: 172,979 in the routed database, none after), so
# a session that goes on to route keeps its database out of it.
source [file dirname [info script]]/common.tcl
read_corners slow
read_db [stage_db $::env(EXTRACT_FROM)]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
