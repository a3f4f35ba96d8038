# Post-route ECO repairs: repeater sites along routed wires, slice return paths and early port registers

# The routed wire segments of a net, vias left out, as {x1 y1 x2 y2} in database units in the order of the wire's
# paths; {} for a net without a wire
proc routed_segments {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set path_itr [odb::new_dbWirePathItr]
  set wire_path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  set segments {}
  $path_itr begin $wire
  while {[$path_itr getNextPath $wire_path]} {
    while {[$path_itr getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {![$shape isVia]} {
        lappend segments [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $segments
}

# The routed length of a net's wire on each layer, in um, as a dict; empty for a net without a wire
proc wire_layer_lengths {net} {
  set lengths {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set layer [[$decoder getLayer] getName]
      set last {}
    } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set layer [[$decoder getLayer] getName]
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $last]} {
        set length [expr {double(abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])) / $dbu}]
        dict set lengths $layer [expr {([dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0) + $length}]
      }
      set last $point
    }
  }
  return $lengths
}

# The point on a routed two-pin net nearest halfway along its wire that lies outside every box, in database units
# The routed shapes are taken in the order of the wire's paths, each from one end to the other, and sampled every
# step_um; a point inside one of the boxes (the slices and SRAMs with their halos) is never chosen. Returns {} when
# the net has no wire or no sample lies outside the boxes.
# In run B of the post-route ECO runs, 31 pins kept their slew at SS because the longest segment of their nets, where
# the halfway repeater stood, was the M7 run across a slice; their detours at the band edges lay outside it.
proc route_point_outside {net boxes {step_um 1.0}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set step [expr {max(1, round($step_um * $dbu))}]
  set samples {}
  set total 0
  foreach segment [routed_segments $net] {
    lassign $segment x1 y1 x2 y2
    set dx [expr {$x2 - $x1}]
    set dy [expr {$y2 - $y1}]
    set length [expr {max($dx, $dy)}]
    set count [expr {max(1, $length / $step)}]
    for {set i 0} {$i <= $count} {incr i} {
      set fraction [expr {double($i) / $count}]
      if {$dx >= $dy} {
        set x [expr {round($x1 + $fraction * $dx)}]
        set y [expr {($y1 + $y2) / 2}]
      } else {
        set x [expr {($x1 + $x2) / 2}]
        set y [expr {round($y1 + $fraction * $dy)}]
      }
      lappend samples [list [expr {$total + $fraction * $length}] $x $y]
    }
    set total [expr {$total + $length}]
  }
  set best {}
  set best_distance {}
  foreach sample $samples {
    lassign $sample along x y
    set clear 1
    foreach box $boxes {
      if {$x >= [lindex $box 0] && $x <= [lindex $box 2] && $y >= [lindex $box 1] && $y <= [lindex $box 3]} {
        set clear 0
        break
      }
    }
    if {!$clear} continue
    set distance [expr {abs($along - $total / 2.0)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best_distance $distance
      set best [list $x $y]
    }
  }
  return $best
}

# The routed wire of a net as a path of points {x y} in database units, from its driver to one load
# Each shape of the wire, vias included, joins the point where it starts to the point where it ends; layers are left
# out, since a via joins its two layers at one point. The driver and the load stand at the wire points nearest their
# pins' centres. Returns {} when the net has no wire or no driver, or the two points are not joined.
proc routed_path {net load_iterm} {
  set wire [$net getWire]
  set driver [$net getFirstOutput]
  if {$wire eq "NULL" || $driver eq "NULL"} {
    return {}
  }
  set path_itr [odb::new_dbWirePathItr]
  set wire_path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  set neighbours {}
  $path_itr begin $wire
  while {[$path_itr getNextPath $wire_path]} {
    set point [odb::dbWirePath_point_get $wire_path]
    set from [list [$point getX] [$point getY]]
    if {![dict exists $neighbours $from]} {
      dict set neighbours $from {}
    }
    while {[$path_itr getNextShape $path_shape]} {
      set point [odb::dbWirePathShape_point_get $path_shape]
      set to [list [$point getX] [$point getY]]
      if {$to ne $from} {
        dict lappend neighbours $from $to
        dict lappend neighbours $to $from
      }
      set from $to
    }
  }
  set ends {}
  foreach iterm [list $driver $load_iterm] {
    lassign [$iterm getAvgXY] found x y
    set best {}
    set best_distance {}
    dict for {node -} $neighbours {
      set distance [expr {abs([lindex $node 0] - $x) + abs([lindex $node 1] - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $node
        set best_distance $distance
      }
    }
    lappend ends $best
  }
  lassign $ends start goal
  if {$start eq "" || $goal eq ""} {
    return {}
  }
  # Breadth-first from the driver's point
  set previous [dict create $start {}]
  set queue [list $start]
  while {[llength $queue] && ![dict exists $previous $goal]} {
    set queue [lassign $queue node]
    foreach next [dict get $neighbours $node] {
      if {![dict exists $previous $next]} {
        dict set previous $next $node
        lappend queue $next
      }
    }
  }
  if {![dict exists $previous $goal]} {
    return {}
  }
  set path {}
  for {set node $goal} {$node ne ""} {set node [dict get $previous $node]} {
    set path [linsert $path 0 $node]
  }
  return $path
}

# Repeater sites on both sides of the longest run of a routed net's wire over slices or SRAMs, in database units
# The wire's path from the driver to the load (routed_path) is sampled every step_um and at each of its corners. The
# longest stretch of samples inside the boxes counts when it is at least min_um long and has a sample outside the
# boxes on both sides; the sites are the last sample outside before it and the first one after it. Returns
# {driver_side load_side}, or {} when the net has no such stretch.
# In run C of the post-route ECO runs, the halfway repeater of a net from the north port band to the spine stood at
# one edge of the slice that the net crosses on 76 um of M7, and the other side's detour and the crossing stayed on
# one driver (22 pins over the limit at the final stage's SS report). An earlier form of this procedure walked the
# longest single segment in steps of step_um from its low end, and found no site beyond a segment that ends less
# than one step outside a box: on the routed slice it found 8 of the 11 crossings of 10 um or more over the SRAMs
# that this form finds, and missed three runs over two SRAMs whose segment ends 16 nm or less beyond the second one.
proc crossing_points {net load_iterm boxes min_um {step_um 1.0}} {
  set path [routed_path $net $load_iterm]
  if {[llength $path] < 2} {
    return {}
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set step [expr {max(1, round($step_um * $dbu))}]
  lassign [lindex $path 0] x0 y0
  set samples [list [list $x0 $y0]]
  foreach point [lrange $path 1 end] {
    lassign $point x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {max(1, $length / $step)}]
    for {set i 1} {$i <= $count} {incr i} {
      set fraction [expr {double($i) / $count}]
      lappend samples [list [expr {round($x0 + $fraction * ($x1 - $x0))}] [expr {round($y0 + $fraction * ($y1 - $y0))}]]
    }
    set x0 $x1
    set y0 $y1
  }
  # A stretch that starts at the driver has no sample outside before it and is not taken
  set best {}
  set best_length 0
  set before {}
  set inside 0
  set run_start {}
  set run_length 0
  set previous {}
  foreach sample $samples {
    if {[inside_boxes {*}$sample $boxes]} {
      if {!$inside} {
        set inside 1
        set run_start $before
        set run_length 0
      }
      if {$previous ne ""} {
        set run_length [expr {$run_length + abs([lindex $sample 0] - [lindex $previous 0]) + \
          abs([lindex $sample 1] - [lindex $previous 1])}]
      }
    } else {
      if {$inside && $run_start ne "" && $run_length > $best_length} {
        set best [list $run_start $sample]
        set best_length $run_length
      }
      set inside 0
      set before $sample
    }
    set previous $sample
  }
  if {$best_length < $min_um * $dbu} {
    return {}
  }
  return $best
}

# Whether a point lies inside one of the boxes {x1 y1 x2 y2}
proc inside_boxes {x y boxes} {
  foreach box $boxes {
    if {$x >= [lindex $box 0] && $x <= [lindex $box 2] && $y >= [lindex $box 1] && $y <= [lindex $box 3]} {
      return 1
    }
  }
  return 0
}

# The pins where the data cones of some nets end, walked in the database through the combinational cells
# Forward, from the nets to the inputs of registers, clock gates, slices and SRAMs; backward, to the outputs of such
# cells that drive the nets. A cell with a CLK pin is a register or a clock gate. get_fanin on the top's outputs ended
# the ECO session on a segmentation fault in sta::Sta::findFaninPins, so the cones are not asked of the timer.
proc cone_ends {nets direction} {
  set ends {}
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getId]] || [$net getSigType] in {CLOCK POWER GROUND}} continue
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master findMTerm CLK] ne "NULL"} {
        lappend ends $iterm
        continue
      }
      foreach other [$inst getITerms] {
        if {($direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
          lappend nets [$other getNet]
        }
      }
    }
  }
  return $ends
}

# The timer's pin of a database pin
proc sta_pin {iterm} {
  set name [[$iterm getInst] getName]
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]/[[$iterm getMTerm] getName]]
  if {$pin eq ""} {
    set pin [get_pins -quiet $name/[[$iterm getMTerm] getName]]
  }
  return $pin
}

# The endpoints whose hold slack is under the limit, worst first, among the candidates listed before any edit
# This replaces hold_endpoints of flow/openroad/hold_cells.tcl in the post-route ECO, whose session edits the
# netlist before it lists its hold endpoints. The timer's endpoint list (sta::endpoints) went stale there: in the
# post-route ECO of the record Write credit route, after the slew repair it named the clock pins of registers (each
# reading the hold slack of the paths that it launches, such as u_mask.hist_data[127]$_DFF_P_/CLK at -5.9 ps, the
# slack of u_mask.g_fifo[1].held_word[127]$_DFF_P_/D), and 208 of the 331 delay cells went into clock pins; hold
# at the final stage read -38.6 ps at SS and -28.2 ps at FF. The ECO therefore lists the endpoints under a limit by
# name from the timer once, after it has read the routed parasitics and before it edits anything
# (list_hold_candidates), and looks each up again by name at every call. The timer's list holds clock pins of
# registers as well, before any edit too: a replay of that ECO with the lists taken before the edits still put
# three delay cells in front of u_mask.tail_data[73]$_DFF_P_/CLK, which then missed hold by 26.7 ps at SS on the
# scan path from u_mask.tail_data[13]. Clock pins are left out here and in add_hold_cells.
if {[info procs timer_hold_endpoints] eq ""} {
  rename hold_endpoints timer_hold_endpoints
}
proc list_hold_candidates {limit} {
  global eco_hold_candidates
  set eco_hold_candidates {}
  foreach pin [timer_hold_endpoints $limit] {
    if {[clock_pin $pin]} continue
    lappend eco_hold_candidates [get_full_name $pin]
  }
  return [llength $eco_hold_candidates]
}
proc hold_endpoints {limit} {
  global eco_hold_candidates
  if {![info exists eco_hold_candidates]} {
    error "hold endpoints: list_hold_candidates has not run"
  }
  set listed {}
  foreach name $eco_hold_candidates {
    set pin [endpoint_by_name $name]
    set hold [get_property $pin slack_min]
    if {$hold < $limit} {
      lappend listed [list $hold $pin]
    }
  }
  return [lmap entry [lsort -real -index 0 $listed] {lindex $entry 1}]
}

# The endpoints on paths from a slice's outputs whose hold slack is under the margin
# Flat timing of run B read the slice-to-top return paths 6.8 ps worse at FF than the top on the slice's timing view
# (hold -5.9 ps flat on u_slice2/rd_data[51] to g_port[2].u_port.return_data[51], +0.9 ps through the view), much
# as hold inside a block reads 4 to 6 ps worse flat than alone. These endpoints take delay cells up to the margin,
# and not only those under zero.
proc slice_return_endpoints {margin} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "wcu_slice"} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend nets [$iterm getNet]
      }
    }
  }
  set found {}
  foreach iterm [cone_ends $nets forward] {
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set pin [sta_pin $iterm]
    if {$pin eq "" || [get_property $pin is_clock]} continue
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && $slack < $margin} {
      dict set found [get_full_name $pin] $pin
    }
  }
  return [dict values $found]
}

# The clock pins of the registers on paths from the top's inputs or to its outputs, as the flat skew check groups
# them: every register that a port's data reaches or that reaches a port, not only those on a port's own net
proc port_path_clock_pins {clock} {
  set untimed {clk ring_clk rst_n test_mode scan_en scan_in* scan_out*}
  set inputs {}
  set outputs {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set skip 0
    foreach pattern $untimed {
      if {[string match $pattern [$bterm getName]]} {
        set skip 1
      }
    }
    if {$skip} continue
    if {[$bterm getIoType] eq "INPUT"} {
      lappend inputs [$bterm getNet]
    } else {
      lappend outputs [$bterm getNet]
    }
  }
  set pins {}
  foreach iterm [concat [cone_ends $inputs forward] [cone_ends $outputs backward]] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    set pin [sta_pin [[$iterm getInst] findITerm CLK]]
    if {$pin eq ""} continue
    if {[lsearch -exact [lmap c [get_property $pin clocks] {get_full_name $c}] $clock] >= 0} {
      lappend pins [get_full_name $pin]
    }
  }
  return [lsort -unique $pins]
}

# Delay the clock of each port-path register that arrives more than the window less the margin before the group's
# mean at SS, by a clock buffer beside its clock pin
# In run B the flat skew check read u_ingress.port_fresh 48.2 ps before the mean of the clk port registers at SS in
# func, against the window of 5% of the period (47.2 ps); six registers lay within 5 ps of the window. A buffer of the
# clock tree's smallest size on the register's own clock pin makes it later by about its delay; the clock stays a
# leaf net. Returns the names of the buffered registers.
proc delay_early_registers {clock margin buffer prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set window [expr {0.05 * [get_property [get_clocks $clock] period]}]
  sta::worst_slack_cmd max
  set latencies {}
  set sum 0.0
  foreach pin_name [port_path_clock_pins $clock] {
    set latency [clock_latency $pin_name]
    dict set latencies $pin_name $latency
    set sum [expr {$sum + $latency}]
  }
  if {![dict size $latencies]} {
    error "eco: no port-path register of $clock"
  }
  set mean [expr {$sum / [dict size $latencies]}]
  set delayed {}
  dict for {pin_name latency} $latencies {
    if {$latency >= $mean - ($window - $margin)} continue
    set pin [get_pins $pin_name]
    set inst [sta::sta_to_db_inst [$pin instance]]
    lassign [pin_location $inst $pin] x y
    set index [llength $delayed]
    # insert_buffer appends numbers to the names that it is given, so the new net is found from the buffer
    set buffer_inst [sta::sta_to_db_inst [insert_buffer -buffer_cell [lindex [get_lib_cells $buffer] 0] \
      -load_pins [list $pin] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index]]
    [[$buffer_inst findITerm Y] getNet] setSigType CLOCK
    # The arrivals are read from the timer's paths, so the timing is brought up to date first
    sta::worst_slack_cmd max
    puts [format "eco: %s %.1f ps before the mean of %.1f ps, now %.1f ps" $pin_name [expr {$mean - $latency}] \
      $mean [expr {$mean - [clock_latency $pin_name]}]]
    lappend delayed [$inst getName]
  }
  puts [format "eco: %d port-path registers of %s, mean %.1f ps at SS, %d delayed" [dict size $latencies] $clock \
    $mean [llength $delayed]]
  return $delayed
}

# Delay cells on the short branch of a hold miss whose endpoint has no setup slack to give
# The worst hold path of each endpoint is walked back from the endpoint, and a delay cell goes in front of the first
# cell input whose worst setup slack leaves room for it, so that only the paths through that input are delayed.
# Returns {inserted left}, left being the endpoints still under zero.
proc add_branch_hold_cells {pin_names margin cell_name max_cells prefix} {
  global setup_margin
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [lindex [get_lib_cells $cell_name] 0]
  set inserted 0
  set left {}
  foreach pin_name $pin_names {
    set count 0
    while {$count < $max_cells} {
      set endpoint [endpoint_by_name $pin_name]
      set hold [get_property $endpoint slack_min]
      if {$hold >= $margin} break
      set site {}
      set path_end [lindex [find_timing_paths -path_delay min -to $endpoint -group_path_count 1] 0]
      foreach point [lrange [lreverse [get_property $path_end points]] 1 end] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port]} break
        if {[get_property $pin direction] ne "input"} continue
        if {[get_property $pin slack_max] >= $setup_margin + $margin - $hold} {
          set site $pin
          break
        }
      }
      if {$site eq ""} break
      set inst [sta::sta_to_db_inst [$site instance]]
      lassign [pin_location $inst $site] x y
      set cell [sta::sta_to_db_inst [insert_buffer -buffer_cell $master -load_pins [list $site] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name ${prefix}_$inserted -net_name ${prefix}_net_$inserted]]
      puts "eco: [$cell getName] in front of [get_full_name $site] for $pin_name"
      incr inserted
      incr count
    }
    if {[get_property [endpoint_by_name $pin_name] slack_min] < 0} {
      lappend left $pin_name
    }
  }
  return [list $inserted $left]
}
