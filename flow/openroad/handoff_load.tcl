# Hand-off session of one level at one corner

set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set build build/$level
set out $::env(HANDOFF_DIR)/$level
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)

# Read the corner's cells and SRAMs, and at the top the slice's hand-off view of that corner
set grade_lists_only 1
source $::env(GRADE_DIR)/$corner.tcl
unset grade_lists_only
set libraries [concat $grade_liberty $grade_macro_liberty]
if {$level eq "bowfin_wcu"} {
  lappend libraries $::env(HANDOFF_DIR)/wcu_slice/wcu_slice_$corner.lib
}
foreach library $libraries {
  read_liberty $library
}

read_db $build/final.odb
