# Slice final database, netlist and parasitics
source flow/settings/wcu_slice.tcl
set build build/$design
set database $build/5_eco.odb
set corners {ss ff}
source flow/openroad/load.tcl
set clock_tree_built 1
read_sdc flow/constraints/$design.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# Write the layout and the netlist
# Both are written ahead of extraction, which drops the router's patches from the database.
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fill_cells] $build/final.v

# Extract the routed wires
source flow/openroad/extract.tcl
extract_wires $build/final.spef $corners

# Report
report_clock_skew -setup > $reports/6_final_skew.rpt
report_clock_skew -hold >> $reports/6_final_skew.rpt
report_clock_latency >> $reports/6_final_skew.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} \
  -digits 1 > $reports/6_final_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.rpt
report_design_area
foreach corner $corners {
  puts [format "final: %s setup %.1f ps, hold %.1f ps" [string toupper $corner] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
}
puts [format "final: total negative slack %.1f ps, hold %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
