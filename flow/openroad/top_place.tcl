# Top timing repair and detailed placement
set database build/bowfin_wcu/3_1_global_place.odb
source flow/openroad/top_load.tcl
source flow/openroad/rc.tcl

# Time the scan paths with the function
source flow/openroad/top_test_timing.tcl
time_scan_paths

# Time the global placement
estimate_parasitics -placement
corner_slacks "place: before repair"

# Buffer the ports
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# Delay the core data inputs at their registers
# An input's minimum delay counts from the clock at a reference register, which shares no path with the port
# register's clock, so every input misses hold at both corners by 40 to 130 ps after the tree. A delay cell takes
# up about a third of that, and hold repair adds the rest beside it. The delay cell stands beside the input's
# loads: as the input buffer itself it drove 10 to 30 um of wire to the port register, with up to 180 ps of slew
# at SS in the sixth routed top's global route.
set delay_master [$db findMaster $input_delay_cell]
set delay_inputs 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || !([string match wt_* $name] || [string match mask_* $name]
      || [string match fetch_req_* $name])} continue
  foreach iterm [[$bterm getNet] getITerms] {
    set buffer [$iterm getInst]
    if {![string match input* [$buffer getName]]} continue
    set net [[$buffer findITerm Y] getNet]
    set sum_x 0
    set sum_y 0
    set loads 0
    foreach load [$net getITerms] {
      if {[$load getInst] eq $buffer} continue
      lassign [$load getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
      incr loads
    }
    if {!$loads} continue
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell [$delay_master getName] -net [$net getName] \
      -location [list [expr {double($sum_x) / $loads / $dbu}] [expr {double($sum_y) / $loads / $dbu}]] \
      -buffer_name input_delay_$delay_inputs -net_name input_delay_net_$delay_inputs
    incr delay_inputs
  }
}
puts "place: $delay_inputs input delay cells [$delay_master getName] beside their loads"

# Give the ready outputs and the slices their own copy of the core reset
# Each ready output is gated by the synchronized reset, whose net reaches every register. Buffered as one tree,
# it reached wt_ready through 25 buffers (685 ps against 518 ps) and the slices' rst_n pins 220 ps late, so the
# cells that drive the reset net are copied for these loads alone.
set reset_loads {}
foreach port {wt_ready mask_ready fetch_req_ready} {
  set driver [[[[$block findBTerm $port] getNet] getFirstOutput] getInst]
  if {[string match output* [$driver getName]]} {
    set driver [[[[$driver findITerm A] getNet] getFirstOutput] getInst]
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [llength [[$iterm getNet] getITerms]] > 50} {
      lappend reset_loads $iterm
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "wcu_slice"} {
    lappend reset_loads [$inst findITerm rst_n]
  }
}

# Copy a cell with its inputs on the same nets and its output on a new net
proc copy_cell {inst name} {
  set block [ord::get_db_block]
  set copy [odb::dbInst_create $block [$inst getMaster] $name]
  set output [odb::dbNet_create $block $name]
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal]} {
      [$copy findITerm [[$pin getMTerm] getName]] connect [$pin getNet]
    } elseif {[$pin isOutputSignal]} {
      [$copy findITerm [[$pin getMTerm] getName]] connect $output
    }
  }
  $copy setLocation {*}[$inst getLocation]
  $copy setPlacementStatus PLACED
  return $copy
}

# Walk back from each load through single-input cells to the gate that combines the reset, and copy that path
set reset_copies 0
foreach iterm $reset_loads {
  set path {}
  set net [$iterm getNet]
  while {[$net getFirstOutput] ne "NULL" && [llength $path] < 4} {
    set cell [[$net getFirstOutput] getInst]
    set inputs {}
    foreach pin [$cell getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    if {[llength $inputs] != 1} break
    lappend path $cell
    set net [[lindex $inputs 0] getNet]
  }
  if {[$net getFirstOutput] eq "NULL" || [[[[$net getFirstOutput] getInst] getMaster] isSequential]} continue
  set source [[$net getFirstOutput] getInst]
  set previous [$block findInst [$source getName]_reset]
  if {$previous eq "NULL"} {
    set previous [copy_cell $source [$source getName]_reset]
    incr reset_copies
  }
  foreach cell [lreverse $path] {
    set next [$block findInst [$cell getName]_reset]
    if {$next eq "NULL"} {
      set next [copy_cell $cell [$cell getName]_reset]
      foreach pin [$next getITerms] {
        if {[$pin isInputSignal]} {
          $pin disconnect
          $pin connect [$block findNet [$previous getName]]
        }
      }
      incr reset_copies
    }
    set previous $next
  }
  $iterm disconnect
  $iterm connect [$block findNet [$previous getName]]
}
puts "place: $reset_copies reset cells copied for the ready outputs and the slices"

# Split the widest nets by location
# repair_design estimates a net of 13,000 pins again after every buffer it adds and stalled on the scan enable,
# so each wide net first gets one buffer for every square of its loads. Nets of a hundred loads and more are split
# too: on its own, repair_design strung the mask FIFO's 131 select loads behind u_mask.inflight_buf into chains of
# some fifteen BUFx12f each, which read 700 ps and -125 ps of setup at SS on global-route parasitics.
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
set split_fanout 100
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
# The weak and delay cells stay out, as in the later stages: a chain of fifteen HB1xp67 slew repeaters from this
# step carried the reset into the ring station 30 ps late in the routed top.
set weak_cells [get_lib_cells {*xp*_ASAP7_75t_* *x1p*_ASAP7_75t_*}]
set_dont_use $weak_cells
repair_design -max_utilization [expr {100 * $max_utilization}]
corner_slacks "place: after design repair"
move_off_slices "place: design repair"
estimate_parasitics -placement
corner_slacks "place: repeaters off the slices"

# Repair setup at both corners, LVT first and SLVT where it pays
# Repeaters stay in: removing them left the 250 um scan input wires to the east slices at 480 ps of slew.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal -max_utilization [expr {100 * $max_utilization}]
unset_dont_use $weak_cells

# Legalize
move_off_slices place
detailed_placement
optimize_mirroring
check_placement -verbose

# Stop on an unconstrained endpoint or an unclocked register, with the test pins held as in use
estimate_parasitics -placement
set_case_analysis 0 [get_ports {scan_en test_mode}]
set reports $build/reports
file mkdir $reports
source flow/openroad/check_constraints.tcl
check_constraints place $reports/3_place_check_setup.rpt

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
