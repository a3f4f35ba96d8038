# Top detailed routing
set database build/bowfin_wcu/5_1_global_route.odb
set clock_tree_built 1
source flow/openroad/top_load.tcl
set reports $build/reports
file mkdir $reports

# Route in detail
# The iterations stop at 24 so that a design which does not converge still reaches its GDS and sign-off, with
# the violations that remain reported.
set_routing_layers -signal $route_layer_bottom-$route_layer_top -clock $clock_layer_bottom-$clock_layer_top
detailed_route -output_drc $reports/5_route_drc.rpt -droute_end_iter [expr {min($route_iterations, 24)}] -verbose 1
set violations [detailed_route_num_drvs]
puts "route: $violations violations after detailed routing"

write_db $build/5_route.odb
