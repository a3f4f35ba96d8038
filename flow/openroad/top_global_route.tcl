# Top global routing
set database build/bowfin_wcu/4_cts.odb
set clock_tree_built 1
source flow/openroad/top_load.tcl
source flow/openroad/rc.tcl
set_propagated_clock [all_clocks]
set reports $build/reports
file mkdir $reports

# Route signals on M2 to M7 and the clock trunks on M6 and M7, with M8 and M9 left to the grid
set_routing_layers -signal $route_layer_bottom-$route_layer_top -clock $clock_layer_bottom-$clock_layer_top
set_global_routing_layer_adjustment $route_layer_bottom-$route_layer_top $route_adjustment
set_global_routing_layer_adjustment M7 $route_adjustment_m7

# Free the test pins for repair
# As in the clock tree stage, the shift paths are repaired with the function and the static pins stay untimed.
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
set_false_path -from $test_ports

# Route globally
# Overflow that the global router leaves after its iterations goes on to the detailed router, whose violations
# the stage reports.
global_route -congestion_iterations $route_congestion_iterations -allow_congestion \
  -congestion_report_file $reports/5_global_route_congestion.rpt -verbose
estimate_parasitics -global_routing
corner_slacks "route: global"
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} \
  -digits 1 > $reports/5_global_route_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/5_global_route_hold.rpt

# Repair slew, setup and hold on placement parasitics, then legalize and route again
# On global-route parasitics every repeater that slew repair inserts reroutes its nets globally, which took about
# 11 s a buffer here (320 buffers in an hour under global_route -start_incremental, and the same without it).
# Repair therefore runs on placement estimates as in the clock tree stage, the cells are legalized once, and the
# design is routed globally again; the reports above and below give the global-route figures.
estimate_parasitics -placement
set weak_cells [get_lib_cells {*xp*_ASAP7_75t_* *x1p*_ASAP7_75t_*}]
set_dont_use $weak_cells
repair_design -slew_margin $slew_margin -max_utilization [expr {100 * $max_utilization}]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal \
  -max_utilization [expr {100 * $max_utilization}]
unset_dont_use $weak_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_utilization [expr {100 * $max_utilization}]
detailed_placement
check_placement -verbose
global_route -congestion_iterations $route_congestion_iterations -allow_congestion \
  -congestion_report_file $reports/5_global_route_repair.rpt -verbose
estimate_parasitics -global_routing
corner_slacks "route: after repair"
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} \
  -digits 1 > $reports/5_global_route_repair_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/5_global_route_repair_hold.rpt
write_db $build/5_1_global_route.odb
