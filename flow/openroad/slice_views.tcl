# Slice abstract and timing view of one corner
source flow/settings/wcu_slice.tcl
set build build/$design
set database $build/final.odb
set corners [list $::env(VIEW_CORNER)]
source flow/openroad/load.tcl
set role [dict get {ss slow ff fast tt typical} $::env(VIEW_CORNER)]

# Read the constraints without driving cells, against the built tree
set timing_view 1
set clock_tree_built 1
read_sdc flow/constraints/$design.sdc
set_propagated_clock [all_clocks]

# Keep the scan arcs in the view
# The top times its shift mode through this view, so scan_in and scan_en keep their arcs here; the top's own case
# analysis holds scan_en in each mode.
unset_case_analysis [get_ports scan_en]

# Time with the routed parasitics
read_spef $build/final.spef
report_parasitic_annotation

# Write the view
write_timing_model -library_name ${design}_$role -cell_name $design $build/${design}_$role.lib
puts "views: $role view written"

# Write the abstract and the clock insertion delay once, with the slow view
# The top feeds each slice clock pin this much ahead of its own mean register arrival.
if {$role eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/$design.lef
  set insertion [open $build/${design}_clock.tcl w]
  puts $insertion "# Mean register clock arrival of the routed slice at SS, written by flow/openroad/slice_views.tcl"
  puts $insertion [format "set slice_clock_insertion %.1f" [mean_clock_arrival clk]]
  close $insertion
  puts [format "views: abstract written, mean register clock arrival %.1f ps" [mean_clock_arrival clk]]
}
