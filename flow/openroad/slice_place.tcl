# Slice timing repair and detailed placement
source flow/settings/wcu_slice.tcl
set build build/$design
set database $build/3_1_global_place.odb
source flow/openroad/load.tcl
read_sdc flow/constraints/$design.sdc
source flow/openroad/rc.tcl
set block [ord::get_db_block]

# Time the global placement
estimate_parasitics -placement
puts [format "place: before repair, worst slack %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]

# Buffer the ports and repair slew, load and fanout
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
repair_design

# Repair setup, LVT first and SLVT where it pays
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization [expr {100 * $max_utilization}]

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Report
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports

# Stop on an unconstrained endpoint, an unclocked register or an unconnected supply
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $reports/3_place_check_setup.rpt
if {[file size $reports/3_place_check_setup.rpt] > 0} {
  error "place: check_setup found problems, see $reports/3_place_check_setup.rpt"
}
check_power_grid -net VDD
check_power_grid -net VSS
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} \
  -digits 1 > $reports/3_place_setup.rpt
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -group_path_count 20 \
  -fields {fanout} -digits 1 > $reports/3_place_setup_internal.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/3_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.rpt
report_design_area
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "place: worst slack %.1f ps, total negative slack %.1f ps, hold %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
set internal [lindex [find_timing_paths -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins]] 0]
puts [format "place: register to register worst slack %.1f ps" [get_property $internal slack]]
puts [format "place: %d cells, %d SLVT (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]

write_db $build/3_place.odb
