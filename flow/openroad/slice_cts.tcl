# Slice clock tree and timing repair
source flow/settings/wcu_slice.tcl
set build build/$design
set database $build/3_place.odb
set corners {ss ff}
source flow/openroad/load.tcl
read_sdc flow/constraints/$design.sdc
source flow/openroad/rc.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Free the test pins for repair
# The modes hold scan_en and test_mode by case analysis, which hides the shift paths and both nets from repair.
# Here they are lifted, so that the chain's hold and the nets' slew are repaired with the function, and the
# pins' own paths are false because both are static in every mode.
proc free_test_pins {} {
  foreach pin {scan_en test_mode} {
    unset_case_analysis [get_ports $pin]
    set_false_path -from [get_ports $pin]
  }
}
free_test_pins

# Buffer the test pins
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -max_utilization [expr {100 * $max_utilization_cts}]

# Take the SRAM clock pins off the clock net
set clock_net [[$block findBTerm clk] getNet]
set macro_clocks {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_clocks $iterm
  }
}
foreach iterm $macro_clocks {
  $iterm disconnect
}

# Build the tree from buffers of x2 drive and up
clock_tree_synthesis -buf_list $grade_clock_buffers -sink_clustering_enable -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance -repair_clock_nets

# Find the root of the ungated register tree
# It is the net that feeds the nets that feed the register leaves.
set leaf_feeds {}
set queue [list $clock_net]
while {[llength $queue]} {
  set queue [lassign $queue net]
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master getName] in $grade_clock_buffers} {
      set output [[[$iterm getInst] findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend queue $output
      }
    } elseif {[string match *DF* [$master getName]]} {
      incr registers
    }
  }
  if {$registers && $net ne $clock_net} {
    set leaf_buffer [[$net getFirstOutput] getInst]
    dict incr leaf_feeds [[$leaf_buffer findITerm A] getNet]
  }
}
set leaf_feed [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaf_feeds] 0]
set register_root [[[[$leaf_feed getFirstOutput] getInst] findITerm A] getNet]

# Hang the SRAM clock pins on the register tree
# Each SRAM gets a buffer of its own beside its clock pin, fed from the register root one level above the leaf
# feed. The repeaters that the long wire up to the SRAM row needs then cost about what the skipped level does, so
# the SRAM is clocked with the flops and not ahead of them, as it would be on the branch to the clock gates.
set sram_master [$db findMaster $sram_clock_buffer]
set dbu [$block getDbUnitsPerMicron]
set offset [expr {int(($macro_halo + 1.0) * $dbu)}]

# Keep the buffers out of the top rows
# The clock pins sit at the macros' north corners. A large buffer placed in the top row there drew the slice's
# worst static IR drop, on the core's edge rail.
set drop [expr {3 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set index 0
foreach iterm $macro_clocks {
  set pin [$iterm getBBox]
  set macro [[$iterm getInst] getBBox]
  if {[$pin xMin] - [$macro xMin] < [$macro xMax] - [$pin xMax]} {
    set x [expr {[$macro xMin] - $offset - [$sram_master getWidth]}]
  } else {
    set x [expr {[$macro xMax] + $offset}]
  }
  set buffer [odb::dbInst_create $block $sram_master sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  [$buffer findITerm A] connect $register_root
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x [expr {[$pin yMin] - $drop}]
  $buffer setPlacementStatus PLACED
  incr index
}
global_connect
puts "cts: [llength $macro_clocks] SRAM clock pins hung on [$register_root getName] through [$sram_master getName]"

# Time against the built tree
# Reading the constraints again moves the port budgets to the registers' mean clock arrival.
set clock_tree_built 1
read_sdc flow/constraints/$design.sdc
free_test_pins
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets -max_wire_length $clock_wire_length

# Legalize the new buffers and repair the data nets
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -max_utilization [expr {100 * $max_utilization_cts}]
puts [format "cts: before repair, setup %.1f ps, hold %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Repair setup
repair_timing -setup -setup_margin $setup_margin_cts -repair_tns 100 -max_utilization [expr {100 * $max_utilization_cts}]

# Save the tree for hold analysis
write_db $build/4_1_cts.odb

# Repair hold at both corners
# The hold margin stays in the slice for flat timing across the hierarchy, which reads a few ps worse. With the
# pins spread along the whole edge, about 4,200 endpoints miss hold, two thirds of them shift paths between
# registers on different gated trees (1,434 between the write buffer's entries), so the buffer limit is raised
# from 20 to 40%.
repair_timing -hold -max_buffer_percent 40 -hold_margin $hold_margin -setup_margin $setup_margin_cts -max_utilization [expr {100 * $max_utilization_cts}]

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Report
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports
report_clock_skew -setup > $reports/4_cts_skew.rpt
report_clock_skew -hold >> $reports/4_cts_skew.rpt
report_clock_latency >> $reports/4_cts_skew.rpt
report_cts -out_file $reports/4_cts_tree.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} \
  -digits 1 > $reports/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/4_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_electrical.rpt
report_design_area
foreach corner $corners {
  puts [format "cts: %s setup %.1f ps, hold %.1f ps" [string toupper $corner] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
}
puts [format "cts: total negative slack %.1f ps, hold %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]

write_db $build/4_cts.odb
