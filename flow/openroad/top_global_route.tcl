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

# Strengthen the buffers that drive slow pins on global-route parasitics
# A net that crosses a slice runs on M7 with no room for a repeater, and in the routed top such 80 um crossings
# carried 2.5 times their estimated load, with up to 243 ps of slew behind a BUFx3. Each buffer or inverter that
# drives a pin over its slew limit here takes a strong size of its kind and threshold flavour. A size change needs
# only legalization and a new global route, where a new repeater would reroute its nets one at a time.
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set strong_sizes {BUF BUFx12f INV INVx8}
set upsized {}
set kept 0
foreach line [split $slew_report \n] {
  if {![regexp {^\s*(\S+)/(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> load_name pin_name]} continue
  set load [$block findInst [string map {[ \\[ ] \\]} $load_name]]
  if {$load eq "NULL"} {
    set load [$block findInst $load_name]
  }
  if {$load eq "NULL"} continue
  set iterm [$load findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {[dict exists $upsized [$inst getName]]} continue
  if {![regexp {^(BUF|INV)x([0-9]+)[a-z]*_ASAP7_75t_(\S+)$} [[$inst getMaster] getName] -> kind size flavour] || \
    [string match clkbuf* [$inst getName]]} {
    incr kept
    continue
  }
  set strong [dict get $strong_sizes $kind]
  regexp {x([0-9]+)} $strong -> strong_size
  if {$size >= $strong_size} continue
  set master [$db findMaster ${strong}_ASAP7_75t_$flavour]
  if {$master eq "NULL"} continue
  $inst swapMaster $master
  dict set upsized [$inst getName] 1
}
puts "route: [dict size $upsized] buffers and inverters upsized for slew, $kept other drivers of slow pins left"
detailed_placement
check_placement -verbose
global_route -congestion_iterations $route_congestion_iterations -allow_congestion \
  -congestion_report_file $reports/5_global_route_slew.rpt -verbose
estimate_parasitics -global_routing
corner_slacks "route: after upsizing"
report_check_types -max_slew -max_capacitance -violators > $reports/5_global_route_electrical.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} \
  -digits 1 > $reports/5_global_route_repair_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/5_global_route_repair_hold.rpt
write_db $build/5_1_global_route.odb
