# Top libraries at both corners

source flow/settings/wcu_slice.tcl
set slice_build build/$design
source flow/settings/bowfin_wcu.tcl
set build build/$design
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)

# Read each corner's cells, SRAMs and slice view
# The SDC applies the slow corner's derates to both, which is the more pessimistic set for hold at the fast one.
define_corners ss ff
set slice_libs [dict create ss $::env(SLICE_LIB_SS) ff $::env(SLICE_LIB_FF)]
foreach corner {ss ff} {
  set grade_lists_only 1
  source $::env(GRADE_DIR)/$corner.tcl
  unset grade_lists_only
  foreach lib [concat $grade_liberty $grade_macro_liberty [dict get $slice_libs $corner]] {
    read_liberty -corner $corner $lib
  }
}

read_db $database
read_sdc flow/constraints/$design.sdc
if {![info exists ::env(SIGNOFF_MODE)] || $::env(SIGNOFF_MODE) eq "func"} {
  read_sdc flow/constraints/${design}_func.sdc
}
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Report both corners' slack
proc corner_slacks {stage} {
  set line "$stage:"
  foreach corner {ss ff} {
    set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]
    append line [format " %s setup %.1f ps hold %.1f ps," [string toupper $corner] $setup $hold]
  }
  append line [format " total negative slack %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $line
}
