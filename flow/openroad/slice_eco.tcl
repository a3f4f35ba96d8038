# Slice timing and slew ECO
source flow/settings/wcu_slice.tcl
set build build/$design
set database $build/5_route.odb
set corners {ss ff}
source flow/openroad/load.tcl
set clock_tree_built 1
read_sdc flow/constraints/$design.sdc
source flow/openroad/rc.tcl
set_propagated_clock [all_clocks]
set db [ord::get_db]
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# Repair within the clock tree stage's limits, fill, and stop on any routing violation
set eco_utilization $max_utilization_cts
set eco_setup_margin $setup_margin_cts
set eco_fill $fill_cells
set eco_stop_on_violations 1
source flow/openroad/route_violations.tcl
source flow/openroad/eco.tcl
