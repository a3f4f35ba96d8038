# Top hold ECO
set database build/bowfin_wcu/5_route.odb
set clock_tree_built 1
source flow/openroad/top_load.tcl
source flow/openroad/rc.tcl
source flow/openroad/hold_cells.tcl
source flow/openroad/route_violations.tcl
set_propagated_clock [all_clocks]
set reports $build/reports
file mkdir $reports

# Clean the names as the extraction session did
source flow/openroad/top_names.tcl

# Take the useful-skew buffers off the registers on port paths
# Global route delays the clocks of registers at the ends of the slowest paths, but leaves out only the port
# registers that the flow counts, those on a port's net through buffers. Sign-off's port skew counts every register
# on a path from or to a port, such as the fetch check line behind its input multiplexer, which arrived 27 ps after
# the mean in a trial top before any delay. Each such register goes back on the net ahead of its buffer, and both
# nets are routed again with the hold cells' nets.
set unskewed {}
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
foreach inst [$block getInsts] {
  if {![string match useful_skew_* [$inst getName]]} continue
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  set on_port_path 0
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    set name [[$iterm getInst] getName]
    if {[llength [find_timing_paths -from $inputs -to [get_pins $name/D] -unconstrained]] || \
      [llength [find_timing_paths -from [get_pins $name/CLK] -to $outputs -unconstrained]]} {
      set on_port_path 1
    }
  }
  if {!$on_port_path} continue
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input_net
  }
  puts "eco: [$inst getName] taken off registers on a port path, which return to [$input_net getName]"
  lappend unskewed [$input_net getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}
puts "eco: [llength $unskewed] useful-skew buffers taken off registers on port paths"

# Time with the routed parasitics
# Repair on routed parasitics reroutes every new buffer's nets globally and never finished here, so the hold
# misses get delay cells placed by hand, and only their nets are routed again.
foreach corner {ss ff} {
  read_spef -corner $corner $build/5_route.spef
}
corner_slacks "eco: before"
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/5_hold_before.rpt

# Record placement and connections
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] 1
}
remove_fillers
global_route -start_incremental

# Delay each hold miss at its register
# The margin covers the 4 to 6 ps by which flat timing reads hold inside a block worse than the block alone.
set hold_eco_margin 6
lassign [add_hold_cells $hold_eco_margin HB1xp67_ASAP7_75t_L 4 hold_eco] inserted endpoints left
puts "eco: $inserted delay cells at $endpoints endpoints, [llength $left] left under zero"
foreach pin_name $left {
  puts "eco: hold miss left at $pin_name"
}
corner_slacks "eco: after insertion"

# Legalize only the new cells
legalize_new $placed
check_placement -verbose

# Unroute the nets that lost or gained a pin
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set fresh [expr {[string match hold_eco_net_* [$net getName]] || [$net getName] in $unskewed}]
  if {!$fresh} {
    foreach iterm [$net getITerms] {
      if {[string match hold_eco_* [[$iterm getInst] getName]]} {
        set fresh 1
        break
      }
    }
  }
  if {$fresh} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
puts "eco: $touched nets to route again"

# Route the changes
set_routing_layers -signal $route_layer_bottom-$route_layer_top -clock $clock_layer_bottom-$clock_layer_top
global_route -end_incremental -congestion_report_file $reports/5_hold_congestion.rpt

# Drop the clock tree's non-default rules before the router starts
# A router session that starts from a routed database applies the clock nets' double spacing to the wires that the
# first session drew: 890 of the 902 markers of the first hold ECO named a clock net (mostly against the rails),
# and the router rerouted clock wires around them, which cost 18 ps of hold. The same session on the unchanged
# routed slice reported 96 markers and stopped in its iteration 2 on DRT-1231; with the 40 rules dropped it
# ended with none after iteration 0. The clock wires keep the spacing that they were drawn with, the new nets
# are signal nets, and sign-off's checks read the layout and not the rules.
set rules_dropped 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr rules_dropped
  }
}
puts "eco: non-default rules dropped from $rules_dropped nets"
set hold_eco_iterations 8
route_with_retry eco 2 [list -output_drc $reports/5_hold_drc.rpt -droute_end_iter $hold_eco_iterations -verbose 1]
puts "eco: [detailed_route_num_drvs] violations after detailed routing"
global_connect

write_db $build/5_hold.odb
