# Top timing and slew ECO
set database build/bowfin_wcu/5_route.odb
set clock_tree_built 1
source flow/openroad/top_load.tcl
source flow/openroad/rc.tcl
set_propagated_clock [all_clocks]
set corners {ss ff}
set reports $build/reports
file mkdir $reports

# Repair within placement's limits and leave the fill to the final stage
# Violations that detailed routing leaves go on to sign-off, as after the routing stage.
set eco_utilization $max_utilization
set eco_setup_margin $setup_margin
set eco_fill {}
set eco_stop_on_violations 0
source flow/openroad/route_violations.tcl
source flow/openroad/eco.tcl
