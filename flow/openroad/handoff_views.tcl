# Hand-off timing view of one corner
source flow/openroad/handoff_load.tcl
set work $::env(HANDOFF_DIR)/work/$level

# Copy the function mode's constraints without driving cells
# write_timing_model would count a driving cell into every arc, and the parent drives the pins itself.
file mkdir $work
set source [open $out/${level}_func.sdc]
set view_sdc [open $work/view_$corner.sdc w]
set dropped 0
while {[gets $source line] >= 0} {
  if {[string match "set_driving_cell *" $line]} {
    incr dropped
    continue
  }
  puts $view_sdc $line
}
close $source
close $view_sdc
puts "handoff: $level $corner: $dropped driving cells left out of the view's constraints"

# Read them with the corner's grade set-up and the routed parasitics
read_sdc $work/view_$corner.sdc
source $::env(GRADE_DIR)/$corner.tcl
read_spef $build/final.spef
report_parasitic_annotation

# Keep the scan arcs in the view
# The parent times its shift mode through this view, and its own case analysis holds scan_en in each mode.
unset_case_analysis [get_ports scan_en]

# Write the view, which handoff_derate.tcl then derates
write_timing_model -library_name ${level}_$corner -cell_name $level $work/${level}_${corner}_underated.lib
puts "handoff: $level $corner view written without derates"
