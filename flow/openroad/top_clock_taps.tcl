# Clock taps: the ungated buffers of the clk tree that a pin or a late group can take its clock from

# List the ungated buffers of the clk tree with their place and output arrival
proc clock_taps {} {
  global grade_clock_buffers
  set taps {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $grade_clock_buffers} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [gated [$inst findITerm A]]} continue
    set pin [get_pins -quiet [$inst getName]/Y]
    if {$pin eq ""} continue
    set clocks {}
    foreach clock [get_property $pin clocks] {
      lappend clocks [get_full_name $clock]
    }
    if {"clk" ni $clocks} continue
    lassign [$inst getLocation] x y
    lappend taps [list $x $y [clock_latency [$inst getName]/Y] $output]
  }
  return $taps
}

# Pick the tap whose arrival, with the estimated buffer and wire to a point, comes nearest to a target
# Only taps within reach count, since the estimate holds for short wires alone. Without one in reach, every tap
# counts.
proc nearest_tap {taps point_x point_y target {reach 1e9}} {
  global slice_clock_buffer_ps slice_clock_wire_ps
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best ""
  foreach tap $taps {
    lassign $tap x y arrival net
    set distance [expr {double(abs($x - $point_x) + abs($y - $point_y)) / $dbu}]
    if {$distance > $reach} continue
    set error [expr {abs($arrival + $slice_clock_buffer_ps + $slice_clock_wire_ps * $distance - $target)}]
    if {$best eq "" || $error < [lindex $best 0]} {
      set best [list $error $net $arrival $distance]
    }
  }
  if {$best eq ""} {
    return [nearest_tap $taps $point_x $point_y $target]
  }
  return [lrange $best 1 end]
}
