# Slice abstract and timing view for the top
source flow/settings/wcu_slice.tcl
set build build/$design
set database $build/3_place.odb
source flow/openroad/load.tcl
set timing_view 1
read_sdc flow/constraints/$design.sdc
source flow/openroad/rc.tcl

# Write the abstract of the placed slice
write_abstract_lef -bloat_occupied_layers $build/3_place.lef

# Write the slow view with placement parasitics and ideal clocks
estimate_parasitics -placement
write_timing_model -library_name ${design}_place_ss -cell_name $design $build/3_place_ss.lib
