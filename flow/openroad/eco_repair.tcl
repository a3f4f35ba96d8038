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

# Repeater sites on both sides of a routed net's longest segment over a slice or SRAM, in database units
# Returns {driver_side load_side} when the net's longest segment whose middle lies inside one of the boxes is at
# least min_um long and has points outside the boxes beyond both ends of the part inside, where the repeaters stand
# one step outside; {} otherwise. In run C of the post-route ECO runs, the halfway repeater of a net from the north
# port band to the spine stood at one edge of the slice that the net crosses on 76 um of M7, and the other side's
# detour and the crossing stayed on one driver (22 pins over the limit at the final stage's SS report).
proc crossing_points {net boxes min_um {step_um 1.0}} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return {}
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set step [expr {max(1, round($step_um * $dbu))}]
  set longest {}
  set longest_length 0
  foreach segment [routed_segments $net] {
    lassign $segment x1 y1 x2 y2
    set length [expr {max($x2 - $x1, $y2 - $y1)}]
    if {$length <= $longest_length} continue
    if {![inside_boxes [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] $boxes]} continue
    set longest $segment
    set longest_length $length
  }
  if {$longest_length < $min_um * $dbu} {
    return {}
  }
  # Walk the segment from its low end: the last outside point before the part inside and the first one after it
  lassign $longest x1 y1 x2 y2
  set vertical [expr {$y2 - $y1 > $x2 - $x1}]
  set low {}
  set high {}
  set entered 0
  for {set at 0} {$at <= $longest_length} {incr at $step} {
    if {$vertical} {
      set point [list [expr {($x1 + $x2) / 2}] [expr {$y1 + $at}]]
    } else {
      set point [list [expr {$x1 + $at}] [expr {($y1 + $y2) / 2}]]
    }
    if {[inside_boxes {*}$point $boxes]} {
      set entered 1
    } elseif {!$entered} {
      set low $point
    } elseif {$high eq ""} {
      set high $point
    }
  }
  if {$low eq "" || $high eq ""} {
    return {}
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set low_distance [expr {abs([lindex $low 0] - $driver_x) + abs([lindex $low 1] - $driver_y)}]
  set high_distance [expr {abs([lindex $high 0] - $driver_x) + abs([lindex $high 1] - $driver_y)}]
  return [expr {$low_distance <= $high_distance ? [list $low $high] : [list $high $low]}]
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
