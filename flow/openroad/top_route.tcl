# Top routing
set database build/bowfin_wcu/4_cts.odb
source flow/openroad/top_load.tcl
source flow/openroad/rc.tcl
set_propagated_clock [all_clocks]
set reports $build/reports
file mkdir $reports

# Route signals on M2 to M7 and the clock trunks on M6 and M7, with M8 and M9 left to the grid
set_routing_layers -signal $route_layer_bottom-$route_layer_top -clock $clock_layer_bottom-$clock_layer_top
set_global_routing_layer_adjustment $route_layer_bottom-$route_layer_top $route_adjustment

# Route globally
global_route -congestion_iterations 100 -congestion_report_file $reports/5_global_route_congestion.rpt -verbose
estimate_parasitics -global_routing
corner_slacks "route: global"
write_db $build/5_1_global_route.odb

# Route in detail
detailed_route -bottom_routing_layer $route_layer_bottom -top_routing_layer $route_layer_top \
  -output_drc $reports/5_route_drc.rpt -droute_end_iter $route_iterations -verbose 1
set violations [detailed_route_num_drvs]
puts "route: $violations violations after detailed routing"

write_db $build/5_route.odb
