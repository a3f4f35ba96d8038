# Slice routing
source flow/settings/wcu_slice.tcl
set build build/$design
set database $build/4_cts.odb
set corners {ss ff}
source flow/openroad/load.tcl
set clock_tree_built 1
read_sdc flow/constraints/$design.sdc
source flow/openroad/rc.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# Free the test pins for repair
# As in the clock tree stage, the static test pins leave case analysis so that repair sees the shift paths and
# their nets, and their own paths are false.
foreach pin {scan_en test_mode} {
  unset_case_analysis [get_ports $pin]
  set_false_path -from [get_ports $pin]
}

# Keep clock wires on the trunk layers
set_routing_layers -signal $route_layer_bottom-$route_layer_top -clock $clock_layer_bottom-$clock_layer_top
set_global_routing_layer_adjustment $route_layer_bottom-$route_layer_top $route_layer_adjustment

# Route globally
# global_route stops with an error on any overflow, so a database from this stage has none.
pin_access
global_route -congestion_report_file $reports/5_congestion.rpt -verbose

# Repair on global-route parasitics
estimate_parasitics -global_routing
puts [format "route: global route, setup %.1f ps, hold %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
global_route -start_incremental
repair_design -slew_margin $slew_margin_route -max_utilization [expr {100 * $max_utilization_cts}]
repair_timing -setup -setup_margin $setup_margin_cts -repair_tns 100 -max_utilization [expr {100 * $max_utilization_cts}]
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin_cts -max_utilization [expr {100 * $max_utilization_cts}]
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_congestion_repair.rpt
estimate_parasitics -global_routing

# Repair hold again after legalization
# Legalizing the first round's buffers moved a few clock leaves and took back up to 27 ps of hold at FF.
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin_cts -max_utilization [expr {100 * $max_utilization_cts}]
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_congestion_repair.rpt
estimate_parasitics -global_routing
foreach corner $corners {
  puts [format "route: after repair, %s setup %.1f ps, hold %.1f ps" [string toupper $corner] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
}

# Route in detail
detailed_route -output_drc $reports/5_route_drc.rpt -verbose 1
set violations 0
if {[file exists $reports/5_route_drc.rpt]} {
  set report [open $reports/5_route_drc.rpt]
  while {[gets $report line] >= 0} {
    if {[string match "violation type*" $line]} {
      incr violations
    }
  }
  close $report
}
puts "route: $violations violations after detailed routing"
write_db $build/5_2_route.odb

# Fill the rows and connect the supplies
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $build/5_route.odb
if {$violations} {
  error "route: $violations violations remain, see $reports/5_route_drc.rpt"
}
