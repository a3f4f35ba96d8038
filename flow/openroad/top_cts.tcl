# Top clock tree and timing repair
set database build/bowfin_wcu/3_place.odb
source flow/openroad/top_load.tcl
source flow/openroad/rc.tcl

# Time the scan paths with the function
# As at placement, the static enable's own paths are left untimed and the shift paths are repaired for hold.
# OpenSTA parses the calling line of set_false_path as a list, so the ports go in through a variable.
proc time_scan_paths {} {
  set test_ports [get_ports {scan_en test_mode}]
  unset_case_analysis $test_ports
  set_false_path -from $test_ports
}
time_scan_paths

# Take the SRAM clock pins off the clock net
# The tree builder would put them on the slices' macro tree, ahead of the flops; they go on the register tree instead.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set iterm [$inst findITerm clk]
    lappend sram_clocks $iterm
    $iterm disconnect
  }
}

# Build the trees from buffers of x2 drive and up
# The placed slice's view is timed with an ideal clock, so only a routed slice's insertion delay is balanced.
set cts_options {}
if {$::env(SLICE_VIEW) ne "final"} {
  lappend cts_options -no_insertion_delay
}
# Levels are balanced across the clock gates: without that, the gated branches reached their flops 190 ps ahead
# of the free register tree, which the tree builder had delayed to meet the slices' insertion delay.
clock_tree_synthesis -buf_list $grade_clock_buffers -sink_clustering_enable -balance_levels \
  -sink_clustering_max_diameter $cts_cluster_diameter -distance_between_buffers $cts_buffer_distance \
  -repair_clock_nets {*}$cts_options

# Find whether a clock pin sits behind a clock gate
proc gated {iterm} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      return 0
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    set iterm [[$driver getInst] findITerm A]
    if {$iterm eq "NULL"} {
      return 0
    }
  }
  return 0
}

# Hang each SRAM clock pin on the leaf net of the nearest ungated flop
set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  if {[odb::dbStringProperty_find $inst scan_chain] eq "NULL"} continue
  if {[[odb::dbStringProperty_find $inst scan_chain] getValue] ne "clk" || [gated $clock_pin]} continue
  lassign [$inst getLocation] x y
  lappend leaves [list $x $y [$clock_pin getNet]]
}
foreach iterm $sram_clocks {
  set box [$iterm getBBox]
  set best ""
  foreach leaf $leaves {
    lassign $leaf x y net
    set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  $iterm connect [lindex $best 1]
  puts [format "cts: %s clock on %s, %.1f um from its flop" [[$iterm getInst] getName] [[lindex $best 1] getName] \
    [expr {double([lindex $best 0]) / $dbu}]]
}

# Time against the built tree
# Reading the constraints again moves the port budgets to the registers' mean clock arrival.
set clock_tree_built 1
read_sdc flow/constraints/$design.sdc
time_scan_paths
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets

# Legalize the new buffers and repair the data nets
detailed_placement
estimate_parasitics -placement
repair_design -max_utilization [expr {100 * $max_utilization}]
corner_slacks "cts: before repair"
write_db $build/4_1_cts.odb

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization [expr {100 * $max_utilization}]
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_utilization [expr {100 * $max_utilization}]

# Legalize
# The hold buffers crowd the port bands, so they may move further than the default 27 um to find a free site.
detailed_placement -max_displacement {2000 400}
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
foreach clock {clk ring_clk} {
  puts [format "cts: %s mean register clock arrival %s ps" $clock [mean_clock_arrival $clock ss]]
}
corner_slacks cts

write_db $build/4_cts.odb
