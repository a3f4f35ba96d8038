# Slice clock taps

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
    lappend taps [list $x $y [get_property $pin arrival_max_rise] $output]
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

# Hang each slice clock pin where its flops meet the top's registers
# The slices' clock pins stay off the tree builder, which otherwise clocked their pins 110 ps too early against the
# top's registers. Each pin gets a buffer of its own, fed from the ungated tree buffer whose output arrival, plus an
# estimate of the wire and buffers to the pin, comes nearest to the top's mean register arrival less the slice's
# own insertion delay from its slow view.
source $slice_build/wcu_slice_clock.tcl
set target [expr {[mean_clock_arrival clk ss] - $slice_clock_insertion}]
set taps [clock_taps]
set clock_buffer [$db findMaster $slice_clock_buffer]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach {iterm slice} $slice_clocks {
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [nearest_tap $taps $pin_x $pin_y $target $clock_tap_reach] net arrival distance
  set buffer [odb::dbInst_create $block $clock_buffer [$slice getName]_clock_buffer]
  set branch [odb::dbNet_create $block [$slice getName]_clock]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  $iterm connect $branch
  set side [expr {[$box yMin] == [[$slice getBBox] yMin] ? -3 : 3}]
  $buffer setLocation [expr {$pin_x - [$clock_buffer getWidth] / 2}] [expr {$pin_y + $side * $row_height}]
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s clock from %s (%.1f ps, %.1f um away) for a pin target of %.1f ps" [$slice getName] \
    [$net getName] $arrival $distance $target]
}
global_connect
