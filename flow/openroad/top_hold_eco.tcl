# Top hold ECO
set database build/bowfin_wcu/5_route.odb
set clock_tree_built 1
# The constraints come after the routed parasitics, so that the port budgets count from the register that sign-off
# takes (read_constraints in flow/openroad/top_load.tcl)
set sdc_after_parasitics 1
source flow/openroad/top_load.tcl
source flow/openroad/rc.tcl
source flow/openroad/hold_cells.tcl
source flow/openroad/route_violations.tcl
source flow/openroad/eco_repair.tcl
set reports $build/reports
file mkdir $reports

# Clean the names as the extraction session did
source flow/openroad/top_names.tcl

# Take the useful-skew buffers off the registers on port paths
# This step comes before the constraints are read, so it finds the port paths unconstrained.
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
read_constraints
set_propagated_clock [all_clocks]
foreach key [lsort [array names ::clock_arrival::chosen]] {
  puts "eco: port budgets from [lindex [split $key ,] 1] for [lindex [split $key ,] 0]"
}
corner_slacks "eco: before"

# Swap the logic of the slowest function-mode paths to SLVT
# Setup is repaired up to global route only, and a path from a port to the fetch path's wait flag read +20.3 ps at
# the placement of run M of the record Waiting fetch credit. Each combinational cell on a path under eco_setup_margin
# at SS takes the SLVT cell of its function. The two flavours share footprints and pins, so the wires stay and the
# swapped cells are not routed again. Registers, clock cells and the buffers and delay cells of hold repair keep
# their flavour, since the ports' paths carry hold buffers. The swap comes before the hold endpoints are listed, so
# that their list counts it.
set eco_setup_margin 20
# A pass can leave the worst path under zero where the swap brings others up behind it (run O3 of the record Exact
# wait flag left -41.3 ps at global route on a chain of 27 BUFx2 from rst_n and -17.4 ps on three logic paths), so
# the swap is repeated, up to eco_vt_passes times, while SS setup stays under zero and a pass finds cells to swap.
set eco_vt_passes 3
set vt_swapped {}
for {set pass 1} {$pass <= $eco_vt_passes} {incr pass} {
  set setup_before [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]
  set vt_names {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 300 -endpoint_path_count 1 \
    -slack_max $eco_setup_margin] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} continue
      dict set vt_names [get_full_name [$pin instance]] 1
    }
  }
  set pass_swapped 0
  foreach name [dict keys $vt_names] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL" || [$inst isBlock] || [[$inst getMaster] isSequential] || \
      [$inst findITerm CLK] ne "NULL" || [$inst findITerm GCLK] ne "NULL"} continue
    set on_clock 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set on_clock 1
      }
    }
    if {$on_clock || [string match *hold* $name] || [string match *delay* $name]} continue
    if {![regexp {^(\S+)_ASAP7_75t_[LR]$} [[$inst getMaster] getName] -> function] || [string match HB* $function]} continue
    set faster [$db findMaster ${function}_ASAP7_75t_SL]
    if {$faster eq "NULL"} continue
    $inst swapMaster $faster
    dict set vt_swapped [$inst getName] 1
    incr pass_swapped
  }
  set setup_after [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]
  puts [format "eco: pass %d: %d cells on paths under %s ps at SS swapped to SLVT, setup %.1f ps, then %.1f ps" \
    $pass $pass_swapped $eco_setup_margin $setup_before $setup_after]
  if {$setup_after >= 0 || !$pass_swapped} break
}
puts [format "eco: %d cells swapped to SLVT in all" [dict size $vt_swapped]]

# Hold endpoints from the timer before any edit (hold_endpoints in flow/openroad/eco_repair.tcl), under a limit
# above the margins below (6 and 9 ps) by more than the slew repair and the routing of the changed nets move hold
set eco_hold_candidate_limit 15
puts "eco: [list_hold_candidates $eco_hold_candidate_limit] hold endpoints under $eco_hold_candidate_limit ps listed\
  before the edits"
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/5_hold_before.rpt

# Record placement and connections
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] 1
}
remove_fillers
global_route -start_incremental

# Repair slew on the routed parasitics
# The sizing at global route works from estimates, and sign-off read 622 pins over the slew limit at SS in the
# closure runs: mostly nets across a slice driven by a BUFx3 or BUFx4f, and some 78 um runs on M3 in the channels
# beside the slices behind a BUFx12f already. First each buffer or inverter that drives a pin over eco_slew_limit
# takes the strong size of its kind; then each two-pin net whose load still reads over the limit behind a strong
# driver gets repeaters, where the path keeps eco_repeater_setup of setup slack: one on each side of its wire's
# longest run over slices or SRAMs where that is eco_crossing_um or longer (crossing_points), else one at the point of
# its routed wire nearest halfway that lies outside the slices and SRAMs (route_point_outside).
# Resized and new cells are legalized with the rest held in place, and their nets are routed again below.
source flow/openroad/top_sizing.tcl
# Sign-off read two 78 um M3 runs in the south column at 96.0 and 90.5 ps that this stage's own extraction had put
# under 85 ps (run F of the record Edge channel run), 13% or more apart, so the stage repairs from 78 ps.
set eco_slew_limit 78
# In run L of the record Write credit route, the nets that this stage routed beside two 77 um M3 runs and a 117 um
# net took sign-off's slew at their ends from 65.4, 75.2 and 72.0 ps on this stage's extraction to 103.6, 98.7 and
# 93.7 ps. Two-pin nets of eco_long_um or longer, or with eco_low_um or more on M2 and M3, take repeaters from
# eco_long_slew_limit.
set eco_long_slew_limit 62
set eco_long_um 100
set eco_low_um 40
set eco_repeater_setup 30
set eco_crossing_um 30
set crossing_pairs 0
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Repair setup of the shift mode on its worst paths
# The session times the function mode. In the shift mode scan_en and test_mode are 1, and rst_n reaches the ring
# station's registers without the reset synchronizer; in the record Write credit route sign-off read -6.0 ps at SS
# on rst_n's bound of one core period to u_ring_station.wait_data[10], through a chain of 25 BUFx2 and BUFx3 that
# placement's repair built along one net. With the shift mode's case analysis set for the moment, each BUFx2 or
# BUFx3 on a shift path with less than eco_shift_setup of setup slack takes the BUFx4f of its flavour. The names are
# gathered first and the cells swapped after, since a slack query frees the path objects.
set eco_shift_setup 10
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
set shift_before [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]
set shift_names {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
  -slack_max $eco_shift_setup] {
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port]} continue
    dict set shift_names [get_full_name [$pin instance]] 1
  }
}
set shift_upsized 0
foreach name [dict keys $shift_names] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $name]]
  }
  if {$inst eq "NULL" || ![regexp {^BUFx[23]_ASAP7_75t_(\S+)$} [[$inst getMaster] getName] -> flavour]} continue
  $inst swapMaster [$db findMaster BUFx4f_ASAP7_75t_$flavour]
  incr shift_upsized
}
set shift_after [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
puts [format "eco: shift mode at SS: setup %.1f ps, %d buffers on paths under %s ps upsized, then %.1f ps" \
  $shift_before $shift_upsized $eco_shift_setup $shift_after]

lassign [upsize_slow_drivers $eco_slew_limit] upsized kept
puts "eco: $upsized drivers of pins over $eco_slew_limit ps upsized, $kept other drivers of slow pins left"
set repeaters 0
set delay_buffers 0
set long_repeated 0
set crossing_nets {}
set_max_transition $eco_long_slew_limit [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set_max_transition $grade_max_transition_data [current_design]
set repeated {}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set over_limit 0
set slow_loads {}
foreach line [split $slew_report \n] {
  if {[regexp {^\s*\S+\s+\S+\s+(\S+)\s+\S+\s+\(VIOLATED\)} $line -> slew] && $slew > $eco_slew_limit} {
    incr over_limit
  }
}
puts "eco: $over_limit pins over $eco_slew_limit ps after upsizing"
foreach line [split $slew_report \n] {
  if {![regexp {^\s*(\S+)/(\S+)\s+\S+\s+(\S+)\s+\S+\s+\(VIOLATED\)} $line -> load_name pin_name slew]} continue
  set load [$block findInst [string map {[ \\[ ] \\]} $load_name]]
  if {$load eq "NULL"} {
    set load [$block findInst $load_name]
  }
  if {$load eq "NULL"} continue
  set net [[$load findITerm $pin_name] getNet]
  if {$net eq "NULL" || [dict exists $repeated [$net getName]] || [llength [$net getBTerms]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [$net getSigType] ne "SIGNAL"} continue

  # Gather the slow loads of a net with several loads for a buffer of their own, placed below
  if {[llength [$net getITerms]] != 2} {
    set load_pin [get_pins -quiet [$load getName]/$pin_name]
    if {$slew > $eco_slew_limit && [$load findITerm $pin_name] ne $driver && $load_pin ne "" && \
      [get_property $load_pin slack_max] >= $eco_repeater_setup} {
      dict lappend slow_loads [$net getName] [$load findITerm $pin_name]
    }
    continue
  }
  # The pin over the limit may be the driver's own output, so the repeater goes ahead of the net's load
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} {
      set load_iterm $iterm
    }
  }
  set load_pin [get_pins -quiet [[$load_iterm getInst] getName]/[[$load_iterm getMTerm] getName]]
  if {$load_pin eq "" || [get_property $load_pin slack_max] < $eco_repeater_setup} continue
  set driver_master [[$driver getInst] getMaster]

  # Buffer a delay cell that drives a pin over the limit
  # Hold repair at global route put HB4xp67 cells (the weakest drive) in front of large inverters, and sign-off read
  # 93.8 ps at such an output in run L of the record Write credit route. A BUFx4f beside the delay cell takes its load.
  if {[regexp {^HB[0-9]xp67_ASAP7_75t_(\S+)$} [$driver_master getName] -> flavour]} {
    if {$slew <= $eco_slew_limit} continue
    lassign [[$driver getInst] getLocation] x y
    insert_buffer -buffer_cell [lindex [get_lib_cells BUFx4f_ASAP7_75t_$flavour] 0] -load_pins [list $load_pin] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name slew_eco_$repeaters -net_name slew_eco_net_$repeaters
    dict set repeated [$net getName] 1
    incr repeaters
    incr delay_buffers
    continue
  }
  if {![regexp {^BUFx[0-9]+[a-z]*_ASAP7_75t_(\S+)$} [$driver_master getName] -> flavour]} continue

  # Take a net under eco_slew_limit only where it is long or runs on M2 and M3
  if {$slew <= $eco_slew_limit} {
    set total 0.0
    set low 0.0
    dict for {layer length} [wire_layer_lengths $net] {
      set total [expr {$total + $length}]
      if {$layer in {M2 M3}} {
        set low [expr {$low + $length}]
      }
    }
    if {$total < $eco_long_um && $low < $eco_low_um} continue
    incr long_repeated
  }

  # A net that crosses a slice or SRAM on a long segment gets a repeater on each side of it; any other net gets
  # one at the point of its routed wire nearest halfway, outside the slices and SRAMs
  set cell [lindex [get_lib_cells BUFx12f_ASAP7_75t_$flavour] 0]
  set sites [crossing_points $net $load_iterm $macro_boxes $eco_crossing_um]
  if {[llength $sites] == 2} {
    lassign [lindex $sites 1] x y
    set load_side [sta::sta_to_db_inst [insert_buffer -buffer_cell $cell -load_pins [list $load_pin] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name slew_eco_$repeaters -net_name slew_eco_net_$repeaters]]
    incr repeaters
    lassign [lindex $sites 0] x y
    set driver_side [sta::sta_to_db_inst [insert_buffer -buffer_cell $cell -load_pins [list [get_pins [$load_side getName]/A]] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name slew_eco_$repeaters -net_name slew_eco_net_$repeaters]]
    lappend crossing_nets [[$driver_side findITerm Y] getNet]
    incr crossing_pairs
  } else {
    set point [route_point_outside $net $macro_boxes]
    if {![llength $point]} continue
    lassign $point x y
    insert_buffer -buffer_cell $cell -load_pins [list $load_pin] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name slew_eco_$repeaters -net_name slew_eco_net_$repeaters
  }
  dict set repeated [$net getName] 1
  incr repeaters
}
# Split the slow loads off a net with several loads
# In run N of the record Waiting fetch credit sign-off read 11 loads of a 42-pin net behind a BUFx12f over the slew
# limit at SS (worst 95.8 ps), and a scan input on a three-pin net, where the repair above takes two-pin nets alone.
# The loads over eco_slew_limit that keep eco_repeater_setup of setup slack get a BUFx12f of the driver's flavour at
# their centre, or beside the nearest of them where the centre lies on a slice or SRAM.
set split_nets 0
dict for {name iterms} $slow_loads {
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  if {![regexp {_ASAP7_75t_(\S+)$} [[[$driver getInst] getMaster] getName] -> flavour]} continue
  set cx 0
  set cy 0
  set pins {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    incr cx $x
    incr cy $y
    lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  set cx [expr {$cx / [llength $iterms]}]
  set cy [expr {$cy / [llength $iterms]}]
  if {[inside_boxes $cx $cy $macro_boxes]} {
    set best ""
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set site [list $x $y]
      }
    }
    lassign $site cx cy
  }
  insert_buffer -buffer_cell [lindex [get_lib_cells BUFx12f_ASAP7_75t_$flavour] 0] -load_pins $pins \
    -location [list [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}]] \
    -buffer_name slew_eco_$repeaters -net_name slew_eco_net_$repeaters
  puts "eco: [llength $iterms] slow loads of $name split off behind slew_eco_$repeaters"
  dict set repeated $name 1
  incr repeaters
  incr split_nets
}
puts "eco: $split_nets nets with several loads split"
puts "eco: $delay_buffers delay cells over $eco_slew_limit ps buffered, $long_repeated long or M2 and M3 nets from\
  $eco_long_slew_limit ps repeated"
puts "eco: $repeaters repeaters on two-pin nets, $crossing_pairs pairs of them on both sides\
  of a slice or SRAM crossing"
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] ne [[$inst getMaster] getName] && \
    ![dict exists $vt_swapped $name]} {
    dict set resized $name 1
  }
}
corner_slacks "eco: after slew repair"

# Delay the clocks of port-path registers that arrive early
# The flat skew check groups the clk registers on paths from and to the top's ports and allows each 5% of the period
# from their mean at SS; those within eco_skew_margin of that window get a clock buffer on their clock pin.
set eco_skew_margin 5
set clock_delayed [delay_early_registers clk $eco_skew_margin BUFx2_ASAP7_75t_L clock_delay]
corner_slacks "eco: after clock delays"

# Delay each hold miss at its register
# The margin covers the 4 to 6 ps by which flat timing reads hold inside a block worse than the block alone. The
# endpoints of the slices' return paths, which flat timing read 6.8 ps worse than the top through the slice's timing
# view, take delay cells up to a margin of their own, from any slack under it.
# Endpoints within hold_eco_floor of zero take them too: the routing of the changed nets moved hold by up to 3 ps
# (run C of the post-route ECO runs: 0.0 ps here, -1 ps at sign-off on a top path left at +0.0).
set hold_eco_margin 6
set hold_eco_floor 3
lassign [add_hold_cells $hold_eco_margin HB1xp67_ASAP7_75t_L 4 hold_eco [hold_endpoints $hold_eco_floor]] \
  inserted endpoints left
puts "eco: $inserted delay cells at $endpoints endpoints, [llength $left] left under zero"
set hold_return_margin 9
set returns [slice_return_endpoints $hold_return_margin]
lassign [add_hold_cells $hold_return_margin HB1xp67_ASAP7_75t_L 4 hold_return $returns] inserted endpoints \
  return_left
puts "eco: $inserted delay cells at $endpoints endpoints, [llength $returns] of them on slice return paths under\
  $hold_return_margin ps, [llength $return_left] left under zero"

# Delay the short branch where the endpoint has no setup slack to give
# In run N of the record Waiting fetch credit, fetch_wait kept -1.5 ps of hold at FF from fetch_req_line through the
# row range comparison, while its setup from the range flops through the busy lookup was 0.0 ps at SS.
lassign [add_branch_hold_cells [lsort -unique [concat $left $return_left]] $hold_eco_margin HB1xp67_ASAP7_75t_L 4 \
  hold_eco_branch] inserted left
puts "eco: $inserted delay cells on short branches, [llength $left] endpoints left under zero"
foreach pin_name $left {
  puts "eco: hold miss left at $pin_name"
}
corner_slacks "eco: after insertion"

# Legalize only the new and resized cells
foreach name [dict keys $resized] {
  dict unset placed $name
}
legalize_new $placed
check_placement -verbose

# Unroute the nets that lost or gained a pin
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set fresh [expr {[string match hold_eco_net_* [$net getName]] || [string match slew_eco_net_* [$net getName]] || \
    [string match hold_return_net_* [$net getName]] || [string match clock_delay_net_* [$net getName]] || \
    [$net getName] in $unskewed}]
  if {!$fresh} {
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      if {[string match hold_eco_* $name] || [string match slew_eco_* $name] || [string match hold_return_* $name] || \
        [string match clock_delay_* $name] || [dict exists $resized $name]} {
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

# Route again the nets that detailed routing left in violation
# The routing stage of the closure runs kept 3 M3 shorts between signal wires and supply pads, which sign-off
# counted under routing and LVS. Their signal nets lose their wires here and are routed with the changes.
set drc_nets 0
if {[file exists $reports/5_route_drc.rpt]} {
  lassign [violation_nets $reports/5_route_drc.rpt] drc_count drc_names
  foreach name $drc_names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "eco: net $name of the routing stage's violation report is not in the database"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr drc_nets
    }
  }
  puts "eco: $drc_count violations left by detailed routing, $drc_nets of their nets to route again"
}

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

# Space the wires of the crossing repeaters
# In run L of the record Write credit route, sign-off read 90.4 to 98.2 ps at four load-side crossing repeaters.
# Their nets ran about 90 um, 76 um of it on M7 over a slice beside other crossing wires, and coupling was 20.5 of
# their 26.4 fF. Their new nets take double spacing on every layer, the rule that the clock tree's nets were routed
# with.
set crossing_rule [odb::dbTechNonDefaultRule_create $block eco_crossing]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set layer_rule [odb::dbTechLayerRule_create $crossing_rule $layer]
  $layer_rule setWidth [$layer getWidth]
  $layer_rule setSpacing [expr {2 * [$layer getSpacing]}]
}
foreach net $crossing_nets {
  $net setNonDefaultRule $crossing_rule
}
puts "eco: [llength $crossing_nets] crossing nets take double spacing"

# Connect the new cells' supply pins before routing
global_connect
set hold_eco_iterations 8
route_with_retry eco 2 [list -output_drc $reports/5_hold_drc.rpt -droute_end_iter $hold_eco_iterations -verbose 1]
set eco_violations [detailed_route_num_drvs]
puts "eco: $eco_violations violations after detailed routing"

# Write the database, then a marker beside it
# The first run of this stage on the closure runs' database ended its router session with no violation and then
# ended without a message and without its database, the last lines of its log unwritten; a router session of the
# same kind on the slice, with the same steps after it, ended normally. The marker, written after the database,
# lets the make stage keep a database that was written in full if the process fails later.
write_db $build/5_hold.odb
set marker [open $build/5_hold.written w]
puts $marker "$eco_violations violations after detailed routing"
close $marker
puts "eco: database written"
