# Top routed parasitics

# Extract in a session of its own
# Extraction drops the router's patches from the database, so the hold ECO reads the SPEF that this session
# writes. Both sessions clean the names the same way, so that the SPEF matches the ECO's netlist.
set build build/bowfin_wcu
read_db $build/5_route.odb
set block [ord::get_db_block]
source flow/openroad/top_names.tcl
source flow/openroad/extract.tcl
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build/5_route.spef
puts "extract: $build/5_route.spef"
