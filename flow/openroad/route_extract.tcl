# Routed parasitics
# Extraction drops the router's patches from the database, so it runs in a session of its own ahead of the ECO.
set build build/$::env(DESIGN)
read_db $build/5_route.odb
source flow/openroad/extract.tcl
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build/5_route.spef
puts "extract: $build/5_route.spef"
