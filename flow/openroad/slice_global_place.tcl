# Slice global placement and scan stitching
source flow/settings/wcu_slice.tcl
set build build/$design
set database $build/2_scan.odb
source flow/openroad/load.tcl
read_sdc flow/constraints/$design.sdc
source flow/openroad/rc.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# Place the cells
global_placement -density $place_density -timing_driven

# Order the scan flops by location
# Columns snake north and south, an even number of them, so the chain starts and ends at the south pins.
set core [$block getCoreArea]
set columns [expr {2 * max(1, round(([$core xMax] - [$core xMin]) / ($scan_column * $dbu) / 2))}]
set column_width [expr {double([$core xMax] - [$core xMin]) / $columns}]
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set column [expr {min($columns - 1, int(($x - [$core xMin]) / $column_width))}]
  set key [expr {$column % 2 ? -$y : $y}]
  lappend flops [list $column $key $inst]
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]

# Stitch the chain from scan_in to scan_out
lassign [dict get $scan_chains clk] chain_in chain_out
set previous [[$block findBTerm $chain_in] getNet]
foreach entry $flops {
  set inst [lindex $entry 2]
  [$inst findITerm SI] connect $previous
  set output [$inst findITerm QN]
  set previous [$output getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block [$inst getName]_scan]
    $output connect $previous
  }
}

# Drive scan_out from the last flop through a buffer, in place of its tie
set port [$block findBTerm $chain_out]
set tie_net [$port getNet]
$port disconnect
set out_net [odb::dbNet_create $block ${chain_out}_chain]
$port connect $out_net
if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
  set tie [[lindex [$tie_net getITerms] 0] getInst]
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $tie_net
}
set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] ${chain_out}_buffer]
[$buffer findITerm A] connect $previous
[$buffer findITerm Y] connect $out_net
set pin_box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
$buffer setLocation [$pin_box xMin] [expr {int($core_margin * $dbu)}]
$buffer setPlacementStatus PLACED
global_connect
puts "scan: chain of [llength $flops] flops from $chain_in to $chain_out"

write_db $build/3_1_global_place.odb
