# Top fill and final views
set database build/bowfin_wcu/5_hold.odb
set clock_tree_built 1
source flow/openroad/top_load.tcl
source flow/openroad/rc.tcl
set_propagated_clock [all_clocks]
set reports $build/reports
file mkdir $reports

# Fill the rows and connect the fill's rails
# Rows that hold SLVT cells need the SLVT flavour of the fillers (DPL-0050 without it).
lappend filler_cells FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL
filler_placement $filler_cells
global_connect
check_placement -verbose

# Give M8 and M9 the extraction rules' resistance, which the platform leaves out
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# Clean the names that SPEF and Verilator refuse
source flow/openroad/top_names.tcl

# Write the views before extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $filler_cells] $build/final.v
write_sdc $build/final.sdc

# Extract and report at both corners
source flow/openroad/extract.tcl
extract_wires $build/final.spef {ss ff}
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} \
  -digits 1 > $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_clock_skew -setup > $reports/final_skew.rpt
report_clock_skew -hold >> $reports/final_skew.rpt
report_clock_latency >> $reports/final_skew.rpt
foreach clock {clk ring_clk} {
  puts [format "final: %s mean register clock arrival %s ps" $clock [mean_clock_arrival $clock ss]]
}
corner_slacks final
