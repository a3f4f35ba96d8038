# Slice clock taps
source flow/openroad/top_clock_taps.tcl

# Hang each slice clock pin where its flops meet the top's registers
# The slices' clock pins stay off the tree builder, which otherwise clocked their pins 110 ps too early against the
# top's registers. Each pin gets a buffer of its own, fed from the ungated tree buffer whose output arrival, plus an
# estimate of the wire and buffers to the pin, comes nearest to the clock stage's group target (the top's port
# registers' mean arrival) less the slice's own insertion delay from its slow view.
source $slice_build/wcu_slice_clock.tcl
set target [expr {$clock_group_target - $slice_clock_insertion}]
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
