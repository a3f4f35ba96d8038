# Hand-off constraints of one mode
source flow/openroad/handoff_load.tcl
set mode $::env(SIGNOFF_MODE)

# Read the mode's constraints on the built tree and the routed parasitics
# The port budgets count from the register nearest the mean clock arrival, which the parasitics move.
read_spef $build/final.spef
set clock_tree_built 1
read_sdc flow/constraints/$level.sdc
if {$level eq "bowfin_wcu" && $mode eq "func"} {
  read_sdc flow/constraints/bowfin_wcu_func.sdc
}
set_propagated_clock [all_clocks]

# Leave each corner's derates to the grade set-up, which integration sources after this file
unset_timing_derate

write_sdc -digits 3 $out/${level}_$mode.sdc
puts "handoff: $level $mode constraints written, [llength [all_clocks]] clocks"
