# Top detailed routing
set database build/bowfin_wcu/5_1_global_route.odb
set clock_tree_built 1
source flow/openroad/top_load.tcl
set reports $build/reports
file mkdir $reports

# Route in detail
# The iterations stop at 12 so that a design which does not converge still reaches its GDS and sign-off, with
# the violations that remain reported. In the sixth routed top, the twelfth iteration (the router's first on
# stubborn tiles) grew from 28 to 47 GiB in six minutes and was killed by the OOM killer, on 8 and on 6
# threads alike, after iterations 10 and 11 had both left 77 violations.
set top_route_iterations 12
set_routing_layers -signal $route_layer_bottom-$route_layer_top -clock $clock_layer_bottom-$clock_layer_top
detailed_route -output_drc $reports/5_route_drc.rpt -droute_end_iter $top_route_iterations -verbose 1
set violations [detailed_route_num_drvs]
puts "route: $violations violations after detailed routing"

write_db $build/5_route.odb
