# Slice final database, netlist and parasitics
source flow/settings/wcu_slice.tcl
set build build/$design
set database $build/5_eco.odb
set corners {ss ff}
source flow/openroad/load.tcl
set clock_tree_built 1
read_sdc flow/constraints/$design.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# Take out the supply vias whose M4 pad faces a signal wire's line end closer than the deck allows
# The router keeps a line end the technology's end-of-line spacing (24 nm) from a wider M4 shape, but the deck
# wants 40 nm between any two M4 shapes across their ends (M4.S.2). The bank grids' VSS strap over each SRAM's
# pin edge puts a via at the left end of its M4 supply pins, 49 nm from the signal pins; the wires into nine
# such pins of one bank ended 37 nm from the via (post-route ECO runs: the top's sign-off marked one). Each via so
# close to a line end goes; its M4 pin stays joined by the other straps' vias along it, which the connectivity
# check below confirms. No signal wire changes, so the parasitics and timing views stay as they were.
set m4_end_spacing 40
set m4_signal {}
set path_itr [odb::new_dbWirePathItr]
set wire_path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  $path_itr begin [$net getWire]
  while {[$path_itr getNextPath $wire_path]} {
    while {[$path_itr getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M4"} continue
      dict lappend m4_signal [expr {[$shape yMin] / 1000}] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
}
set limit [expr {round($m4_end_spacing * [$block getDbUnitsPerMicron] / 1000.0)}]
set removed 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} continue
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} {
        set via [$sbox getTechVia]
      }
      lassign [$sbox getViaXY] via_x via_y
      set close 0
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M4"} continue
        set x1 [expr {$via_x + [$box xMin]}]
        set y1 [expr {$via_y + [$box yMin]}]
        set x2 [expr {$via_x + [$box xMax]}]
        set y2 [expr {$via_y + [$box yMax]}]
        for {set bucket [expr {$y1 / 1000 - 1}]} {$bucket <= $y2 / 1000} {incr bucket} {
          if {![dict exists $m4_signal $bucket]} continue
          foreach wire [dict get $m4_signal $bucket] {
            lassign $wire wx1 wy1 wx2 wy2
            if {$wy1 >= $y2 || $wy2 <= $y1} continue
            set gap [expr {max($x1 - $wx2, $wx1 - $x2)}]
            if {$gap > 0 && $gap < $limit} {
              set close 1
            }
          }
        }
      }
      if {$close} {
        odb::dbSBox_destroy $sbox
        incr removed
      }
    }
  }
}
puts "final: $removed supply vias removed within $m4_end_spacing nm of an M4 line end"
foreach supply {VDD VSS} {
  check_power_grid -net $supply
}

# Write the layout and the netlist
# Both are written ahead of extraction, which drops the router's patches from the database.
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fill_cells] $build/final.v

# Extract the routed wires
source flow/openroad/extract.tcl
extract_wires $build/final.spef $corners

# Report
report_clock_skew -setup > $reports/6_final_skew.rpt
report_clock_skew -hold >> $reports/6_final_skew.rpt
report_clock_latency >> $reports/6_final_skew.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} \
  -digits 1 > $reports/6_final_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.rpt
report_design_area
foreach corner $corners {
  puts [format "final: %s setup %.1f ps, hold %.1f ps" [string toupper $corner] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
}
puts [format "final: total negative slack %.1f ps, hold %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
