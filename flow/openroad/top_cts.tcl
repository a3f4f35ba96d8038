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

# Split the wide clock gates by region
# Each ingress gate fed over 2,000 registers spread across the die from one place, so its subtree reached its
# flops up to 450 ps after the small gates' flops, and hold repair then buffered every input port. Each gate is
# cloned until no copy drives more than clock_gate_sinks registers, by halving the longer side of its registers'
# bounding box at the median, and each copy stands at the middle of its registers.
proc split_sinks {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set keyed {}
  foreach iterm $sinks {
    lappend keyed [list [lindex [[$iterm getInst] getLocation] $index] $iterm]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set low {}
  set high {}
  foreach pair [lrange $keyed 0 [expr {$half - 1}]] {
    lappend low [lindex $pair 1]
  }
  foreach pair [lrange $keyed $half end] {
    lappend high [lindex $pair 1]
  }
  return [concat [split_sinks $low $limit] [split_sinks $high $limit]]
}
set clones 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] <= $clock_gate_sinks} continue
  set groups [split_sinks $sinks $clock_gate_sinks]
  set index 0
  foreach group $groups {
    if {$index == 0} {
      set driver $gate
    } else {
      set driver [odb::dbInst_create $block [$gate getMaster] [$gate getName]_$index]
      foreach pin {CLK ENA SE} {
        [$driver findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block [$gated_net getName]_$index]
      [$driver findITerm GCLK] connect $net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
      }
      incr clones
    }
    set x 0
    set y 0
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] sink_x sink_y
      incr x $sink_x
      incr y $sink_y
    }
    $driver setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $driver setPlacementStatus PLACED
    incr index
  }
  puts "cts: [$gate getName] split into [llength $groups] gates for [llength $sinks] registers"
}
global_connect
detailed_placement
puts "cts: $clones clock gate copies"

# Take the SRAM and slice clock pins off the clock net
# The tree builder would put them on a macro tree with the clock gates; the SRAMs go on the register tree and the
# slices on taps of their own once the tree stands.
set sram_clocks {}
set slice_clocks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match fakeram* $master]} {
    set iterm [$inst findITerm clk]
    lappend sram_clocks $iterm
    $iterm disconnect
  } elseif {$master eq "wcu_slice"} {
    set iterm [$inst findITerm clk]
    lappend slice_clocks $iterm $inst
    $iterm disconnect
  }
}

# Build the trees from buffers of x2 drive and up
clock_tree_synthesis -buf_list $grade_clock_buffers -sink_clustering_enable \
  -sink_clustering_max_diameter $cts_cluster_diameter -distance_between_buffers $cts_buffer_distance \
  -repair_clock_nets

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

# Time against the built tree
# Reading the constraints again moves the port budgets to the registers' mean clock arrival.
set clock_tree_built 1
read_sdc flow/constraints/$design.sdc
time_scan_paths
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source flow/openroad/top_slice_clock.tcl

# Hang each SRAM clock pin on a tap at the registers' mean arrival
# On the leaf of the nearest flop, a staging SRAM was clocked 120 ps after its write data registers, which sit
# behind the mask port's clock gate, and every write data bit missed hold. Each SRAM gets a buffer of its own
# beside its clock pin, fed from the ungated tap that brings the pin nearest to the mean register arrival.
set sram_target [mean_clock_arrival clk ss]
set halo [expr {int($macro_halo * $dbu)}]
foreach iterm $sram_clocks {
  set box [$iterm getBBox]
  set macro [[$iterm getInst] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [nearest_tap $taps $pin_x $pin_y $sram_target $clock_tap_reach] net arrival distance
  set name [string map {. _ [ _ ] _} [[$iterm getInst] getName]]
  set buffer [odb::dbInst_create $block $clock_buffer ${name}_clock_buffer]
  set branch [odb::dbNet_create $block ${name}_clock]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  $iterm connect $branch
  if {$pin_x - [$macro xMin] < [$macro xMax] - $pin_x} {
    set x [expr {[$macro xMin] - $halo - [$clock_buffer getWidth]}]
  } else {
    set x [expr {[$macro xMax] + $halo}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s clock from %s (%.1f ps, %.1f um away) for a pin target of %.1f ps" [[$iterm getInst] getName] \
    [$net getName] $arrival $distance $sram_target]
}
global_connect
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement
foreach {iterm slice} $slice_clocks {
  puts [format "cts: %s clock pin at %.1f ps" [$slice getName] [get_property [get_pins [$slice getName]/clk] arrival_max_rise]]
}
foreach iterm $sram_clocks {
  set name [[$iterm getInst] getName]
  puts [format "cts: %s clock pin at %.1f ps" $name [get_property [get_pins $name/clk] arrival_max_rise]]
}

# Legalize the new buffers and repair the data nets
# The weak and delay cells stay out of slew and setup repair, and serve hold only.
set weak_cells [get_lib_cells {*xp*_ASAP7_75t_* *x1p*_ASAP7_75t_*}]
set_dont_use $weak_cells
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -max_utilization [expr {100 * $max_utilization}]
corner_slacks "cts: before repair"
write_db $build/4_1_cts.odb

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal -max_utilization [expr {100 * $max_utilization}]
unset_dont_use $weak_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_utilization [expr {100 * $max_utilization}]

# Legalize, then repair what legalization took back
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_utilization [expr {100 * $max_utilization}]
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
foreach clock {clk ring_clk} {
  puts [format "cts: %s mean register clock arrival %s ps" $clock [mean_clock_arrival $clock ss]]
}
corner_slacks cts

write_db $build/4_cts.odb
