# Top global placement and scan stitching
set database build/bowfin_wcu/2_scan.odb
source flow/openroad/top_load.tcl
source flow/openroad/rc.tcl

# Report the room left for cells
set core [$block getCoreArea]
set free [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set free [expr {$free - $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "place: %.0f um2 of cells and taps in %.0f um2 beside the macros (%.1f%%)" $cell_area $free \
  [expr {100.0 * $cell_area / $free}]]

# Place the cells
# Timing weights are left off: the virtual repair inside timing-driven placement stalled for over half an hour
# on the scan enable and reset nets, which reach some 13,000 pins before repair buffers them.
global_placement -density $place_density -routability_driven
estimate_parasitics -placement
corner_slacks place

# Order each chain's flops by location
# Strips run east and west in turn, first from the spine to the north edge, then from the south edge back up to
# the spine, so both ends of a chain lie at the west end of the spine beside its pins.
set strip [expr {int($scan_strip * $dbu)}]
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2 / $strip}]
set top [expr {[$die yMax] / $strip}]
set rank [dict create]
for {set row $middle} {$row <= $top} {incr row} {
  dict set rank $row [list [expr {$row - $middle}] [expr {($row - $middle) % 2}]]
}
for {set row 0} {$row < $middle} {incr row} {
  dict set rank $row [list [expr {$top + 1 + $row}] [expr {($middle - 1 - $row) % 2 == 0}]]
}

# Keep the flops of each clock net together
# Each clock gate gets its own subtree, and the subtrees reach their flops up to 200 ps apart, so a chain that
# hopped between them would need a hold buffer at every hop. The groups follow each other in the order of their
# first flop along the strips.
set groups [dict create]
foreach inst [$block getInsts] {
  set property [odb::dbStringProperty_find $inst scan_chain]
  if {$property eq "NULL"} continue
  lassign [$inst getLocation] x y
  lassign [dict get $rank [expr {$y / $strip}]] position west
  set key [list [$property getValue] [[[$inst findITerm CLK] getNet] getName]]
  dict lappend groups $key [list $position [expr {$west ? -$x : $x}] $inst]
}
set flops [dict create]
set starts {}
dict for {key members} $groups {
  set members [lsort -integer -index 0 [lsort -integer -index 1 $members]]
  dict set groups $key $members
  lappend starts [list {*}[lrange [lindex $members 0] 0 1] $key]
}
foreach start [lsort -integer -index 0 [lsort -integer -index 1 $starts]] {
  set key [lindex $start 2]
  dict lappend flops [lindex $key 0] {*}[dict get $groups $key]
}

# Stitch each chain from its scan input to its scan output
dict for {clock ports} $scan_chains {
  lassign $ports chain_in chain_out
  set order [dict get $flops $clock]
  set port [$block findBTerm $chain_in]
  set previous [$port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block ${chain_in}_chain]
    $port connect $previous
  }
  foreach entry $order {
    set inst [lindex $entry 2]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$inst getName]_scan]
      $output connect $previous
    }
  }

  # Drive the scan output from the last flop, in place of its tie
  set port [$block findBTerm $chain_out]
  set tie_net [$port getNet]
  $port disconnect
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  $port connect $previous
  puts "scan: chain of [llength $order] flops on $clock from $chain_in to $chain_out"
}

# Hold the clk chains' scan outputs low in function
# The signed-off slice's chain end reaches its scan_out pin 505 ps after its clock pin, which left the top's
# scan_out ports 40 ps short of their 60% budget in function, where they carry no data and the RTL ties them low.
# Each clk chain's scan output passes an AND2 with scan_en, beside its port: constant in function, and timed in
# shift, whose clock has 10 ns. The ring chain's output has its ring budget and stays as it is.
set scan_enable [[$block findBTerm scan_en] getNet]
set and_master [$db findMaster AND2x2_ASAP7_75t_L]
set core [$block getCoreArea]
foreach index {0 1 2 3 4} {
  set port [$block findBTerm "scan_out\[$index\]"]
  if {$port eq "NULL"} {
    error "scan: no port scan_out\[$index\]"
  }
  # The port keeps its net, whose name the netlist gives the port: the chain end and any other pins on that net
  # move to a net of their own, which the AND reads. (Moving the port to a new net instead left the old net under
  # the port's name, which the netlist writer joins to the port: a loop through the AND and two drivers.)
  set net [$port getNet]
  set gate [odb::dbInst_create $block $and_master scan_out_${index}_hold]
  set chain_end [odb::dbNet_create $block scan_out_${index}_chain]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $chain_end
  }
  [$gate findITerm A] connect $chain_end
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm Y] connect $net
  set box [[lindex [$port getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$and_master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$and_master getHeight])}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
}
global_connect
puts "scan: scan_out\[0\] to scan_out\[4\] held low by scan_en"

write_db $build/3_1_global_place.odb
