source flow/corners.tcl

read_db $build/5_route.odb

# Extraction rewrites the database's wires, so it runs in a session of its own and only the SPEF is kept.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
write_spef $build/5_route.spef
