# Top timing on the synthesized netlist
source flow/settings/wcu_slice.tcl
set slice_build build/$design
source flow/settings/bowfin_wcu.tcl
set build build/$design
source flow/openroad/load.tcl
read_lef $slice_build/3_place.lef
read_liberty $slice_build/3_place_ss.lib

# Link the netlist with the placed slice's view
read_verilog $build/synth.v
link_design $design
read_sdc flow/constraints/$design.sdc
if {![info exists ::env(SIGNOFF_MODE)] || $::env(SIGNOFF_MODE) eq "func"} {
  read_sdc flow/constraints/${design}_func.sdc
}

# Report at the slow corner with ideal clocks and no wires
set reports $build/reports
file mkdir $reports
check_setup -verbose > $reports/timing_check_setup.rpt
report_checks -path_delay max -group_path_count 20 -fields {fanout} -digits 1 > $reports/timing_ss.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/timing_ss_hold.rpt
foreach clock {clk ring_clk} {
  set path [lindex [find_timing_paths -path_delay max -sort_by_slack -to [get_clocks $clock]] 0]
  if {$path eq ""} {
    error "timing: no path ends on $clock"
  }
  puts [format "timing: %s worst slack %.1f ps" $clock [get_property $path slack]]
}
puts [format "timing: worst slack %.1f ps, total negative slack %.1f ps, hold %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
