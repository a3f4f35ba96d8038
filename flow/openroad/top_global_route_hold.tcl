# Top global routing, second session: hold delay cells on global-route parasitics
set database build/bowfin_wcu/5_1_global_route_sized.odb
set clock_tree_built 1
source flow/openroad/top_load.tcl
source flow/openroad/rc.tcl
source flow/openroad/hold_cells.tcl
set_propagated_clock [all_clocks]
set reports $build/reports
file mkdir $reports
source flow/openroad/top_route_layers.tcl
source flow/openroad/top_test_timing.tcl
time_scan_paths

# Route the sized database globally as the first session left it
global_route -congestion_iterations $route_congestion_iterations -allow_congestion \
  -congestion_report_file $reports/5_global_route_sized.rpt -verbose
estimate_parasitics -global_routing
corner_slacks "route: sized, routed again"

# Delay the hold misses that global-route parasitics show
# Repair ran on placement estimates, which missed the clock wires' load: the second routed top kept 38 hold misses
# of up to 23 ps at FF, all seen here. A netlist edit can't be timed on global-route parasitics without routing
# each new net at once, so the misses are listed here and mended on placement estimates by what each lacks here.
# The margin leaves room for the difference to extraction: in the third routed top, FF hold read -9.3 ps here
# after the delay cells of a margin of 8 ps and -20.3 ps on the extracted routed top (-19.1 ps at sign-off, 55
# endpoints), so the margin covers that difference of 11 ps and the 8 ps that were asked for. Only the endpoints
# under zero take cells: in the sixth routed top's global route, 14,916 endpoints were under 20 ps, 1,316 under
# 8 ps and 243 under zero.
set route_hold_margin 20
set misses [hold_misses]
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] 1
}
estimate_parasitics -placement
lassign [add_hold_cells_by_need $misses $route_hold_margin HB1xp67_ASAP7_75t_L 4 route_hold] inserted short
puts "route: $inserted delay cells at [llength $misses] hold endpoints under zero, lifted to $route_hold_margin ps,\
  [llength $short] short of their need"
if {$inserted} {
  legalize_new $placed
  check_placement -verbose
  global_route -congestion_iterations $route_congestion_iterations -allow_congestion \
    -congestion_report_file $reports/5_global_route_hold.rpt -verbose
}
estimate_parasitics -global_routing
corner_slacks "route: final"
report_check_types -max_slew -max_capacitance -violators > $reports/5_global_route_electrical.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} \
  -digits 1 > $reports/5_global_route_repair_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/5_global_route_repair_hold.rpt
write_db $build/5_1_global_route.odb
