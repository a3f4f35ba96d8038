# Top timing repair and detailed placement
set database build/bowfin_wcu/3_1_global_place.odb
source flow/openroad/top_load.tcl
source flow/openroad/rc.tcl

# Time the scan paths with the function
# The sign-off modes hold scan_en and test_mode by case analysis, which hides both nets from buffering and the
# shift paths from repair. Both are lifted here, and the static enable's own paths are left untimed.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_false_path -from [get_ports {scan_en test_mode}]

# Time the global placement
estimate_parasitics -placement
corner_slacks "place: before repair"

# Buffer the ports
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# Split the widest nets by location
# repair_design estimates a net of 13,000 pins again after every buffer it adds and stalled on the scan enable,
# so each net of more than a thousand loads first gets one buffer for every square of its loads.
proc split_by_location {net size master} {
  set block [ord::get_db_block]
  set step [expr {int($size * [$block getDbUnitsPerMicron])}]
  set groups [dict create]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    dict lappend groups "[expr {$x / $step}] [expr {$y / $step}]" $iterm
  }
  set index 0
  dict for {square iterms} $groups {
    set buffer [odb::dbInst_create $block $master [$net getName]_split_$index]
    set branch [odb::dbNet_create $block [$net getName]_split_$index]
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      $iterm disconnect
      $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    $buffer setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
    $buffer setPlacementStatus PLACED
    incr index
  }
  puts "place: [$net getName] split into $index branches"
}
set split_fanout 1000
set split_square 15.0
set wide {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] <= $split_fanout} continue
  lappend wide $net
}
foreach net $wide {
  split_by_location $net $split_square [$db findMaster BUFx4_ASAP7_75t_L]
}
global_connect

# Repair slew, load and fanout
repair_design -max_utilization [expr {100 * $max_utilization}]
corner_slacks "place: after design repair"

# Repair setup at both corners, LVT first and SLVT where it pays
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization [expr {100 * $max_utilization}]

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Stop on an unconstrained endpoint or an unclocked register, with the test pins held as in use
estimate_parasitics -placement
set_case_analysis 0 [get_ports {scan_en test_mode}]
set reports $build/reports
file mkdir $reports
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $reports/3_place_check_setup.rpt
if {[file size $reports/3_place_check_setup.rpt] > 0} {
  error "place: check_setup found problems, see $reports/3_place_check_setup.rpt"
}

# Report
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} \
  -digits 1 > $reports/3_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/3_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.rpt
report_design_area
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
corner_slacks place
puts [format "place: %d cells, %d SLVT (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]

write_db $build/3_place.odb
