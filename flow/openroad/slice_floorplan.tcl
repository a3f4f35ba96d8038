# Slice floorplan
source flow/settings/wcu_slice.tcl
source flow/openroad/load.tcl
set build build/$design

read_verilog $build/synth.v
link_design $design
read_sdc flow/constraints/$design.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# Count the synthesized area
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[dict exists $scan_map [$master getName]]} {
    incr flops
  }
}

# Size the core for the target utilization
# The placed cell area is the synthesized area plus three parts. Scan swaps each flop for its SDFH twin (exact).
# Port buffers and slew repair add repair_growth of the logic (5% at placement, where setup needed no repair; the
# clock tree and hold buffers come later and are not in the target). Taps add one cell every tap_distance
# along each row plus two end caps, and five more end caps per row beside the macros.
set plain_master [$db findMaster DFFHQNx1_ASAP7_75t_L]
set scan_master [$db findMaster SDFHx1_ASAP7_75t_L]
set scan_area [expr {$flops * double([$scan_master getWidth] - [$plain_master getWidth]) * [$scan_master getHeight] / $dbu / $dbu}]
set tap_area [expr {0.108 * 0.27}]
set row_height 0.27
set site_width 0.054
set logic_area [expr {($cell_area + $scan_area) * (1.0 + $repair_growth)}]
set core_area [expr {($logic_area + $macro_area) / $target_utilization}]
for {set pass 0} {$pass < 3} {incr pass} {
  set height [expr {sqrt($core_area / $aspect_ratio)}]
  set width [expr {$aspect_ratio * $height}]
  set taps [expr {($height / $row_height) * ($width / $tap_distance + 2) + 5 * 42.0 / $row_height}]
  set core_area [expr {($logic_area + $taps * $tap_area + $macro_area) / $target_utilization}]
}

# Snap the die to whole rows and keep it 2:1
# The core sits two rows inside the die, so the outer rails and their vias stay within it. Where the settings give
# the row count measured from a placed slice (die_rows), it overrides the estimate.
set rows [expr {int(ceil(($height + 2 * $core_margin) / $row_height))}]
if {[info exists die_rows]} {
  puts [format "floorplan: %d rows from the placed area, against %d from the synthesized estimate" $die_rows $rows]
  set rows $die_rows
}
set die_height [expr {$rows * $row_height}]
set die_width [expr {$aspect_ratio * $die_height}]
set width [expr {floor(($die_width - 2 * $core_margin) / $site_width) * $site_width}]
set height [expr {$die_height - 2 * $core_margin}]
puts [format "floorplan: synthesized cells %.1f um2, macros %.1f um2, %d flops, scan %.1f um2, taps %.1f um2" \
  $cell_area $macro_area $flops $scan_area [expr {$taps * $tap_area}]]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, planned utilization %.1f%%" $die_width $die_height \
  $width $height [expr {100.0 * ($logic_area + $taps * $tap_area + $macro_area) / ($width * $height)}]]

# Create the die and rows
set core_top [expr {$core_margin + $height}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $width}] $core_top] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Find the banks by query
set value_banks {}
set meta_banks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x64"} {
    lappend value_banks [$inst getName]
  } elseif {$master eq "fakeram7_256x32"} {
    lappend meta_banks [$inst getName]
  }
}
set value_banks [lsort -dictionary $value_banks]
if {[llength $value_banks] != 4 || [llength $meta_banks] != 1} {
  error "floorplan: expected four value banks and one metadata bank, found $value_banks and $meta_banks"
}

# Place the banks along the north edge, pins on the west edge in R0
# Pairs stand back to back, so every pin edge opens on one of three logic channels.
set order [list [lindex $value_banks 0] MY [lindex $value_banks 1] R0 [lindex $value_banks 2] MY \
  [lindex $value_banks 3] R0 [lindex $meta_banks 0] MY]
set bank_width 0.0
foreach {name orient} $order {
  set master [[$block findInst $name] getMaster]
  set bank_width [expr {$bank_width + double([$master getWidth]) / $dbu}]
}
set channel [expr {floor(($width - $bank_width) / 3.0 / $site_width) * $site_width}]
set x $core_margin
set index 0
foreach {name orient} $order {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  set bank_x [expr {double([$master getWidth]) / $dbu}]
  set bank_y [expr {double([$master getHeight]) / $dbu}]
  set y [expr {$core_top - $bank_y}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient

  # Step down while the snap to the pin tracks leaves the bank past the core
  while {[[$inst getBBox] yMax] > round($core_top * $dbu)} {
    set y [expr {$y - 0.024}]
    $inst setPlacementStatus UNPLACED
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
  }
  $inst setPlacementStatus FIRM
  set x [expr {$x + $bank_x}]
  incr index
  if {$orient eq "MY" && $index < [llength $order] / 2} {
    set x [expr {$x + $channel}]
  }
}
puts [format "floorplan: bank channels %.2f um" $channel]

# Keep cells clear of the banks
# The halo keeps the pin edges clear for the M4 wires into the fakeram pins.
foreach {name orient} $order {
  set box [[$block findInst $name] getBBox]
  set halo [expr {int($macro_halo * $dbu)}]
  set x1 [expr {max(int($core_margin * $dbu), [$box xMin] - $halo)}]
  set x2 [expr {min(int(($core_margin + $width) * $dbu), [$box xMax] + $halo)}]
  odb::dbBlockage_create $block $x1 [expr {[$box yMin] - $halo}] $x2 [$box yMax]
}

# Place the taps
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Build the power grid
source flow/openroad/slice_pdn.tcl

# Collect the pins in the order of the top's buses
# Each weight's 16 beat bits and mask bit stand with a ninth of the return line, so that the ingress bundles
# that come down over the north slices and the return bundles that leave over the south slices cross the spine
# straight, in the order of the top's ports, without narrowing in it. The commands, clock and test pins stand in
# the middle of the edge, nearest the clock tree's root.
proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}
proc bundle {weight} {
  set bits {}
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend bits "beat_data\[[expr {16 * $weight + $bit}]\]"
  }
  lappend bits "beat_mask\[$weight\]"
  for {set bit 0} {$bit < 9} {incr bit} {
    lappend bits "rd_data\[[expr {9 * $weight + $bit}]\]"
  }
  return $bits
}
set pins {}
for {set weight 0} {$weight < 16} {incr weight} {
  lappend pins {*}[bundle $weight]
}
lappend pins beat_valid beat_flush beat_pad {*}[bus beat_count 5] {*}[bus beat_pos 4] {*}[bus beat_line 8]
lappend pins rst_n test_mode scan_en scan_in clk scan_out
lappend pins bank_valid {*}[bus bank_op 2] {*}[bus bank_line 8] rd_valid err_illegal
for {set weight 16} {$weight < 32} {incr weight} {
  lappend pins {*}[bundle $weight]
}

set known {}
foreach pin $pins {
  if {[$block findBTerm $pin] eq "NULL"} {
    error "floorplan: no port $pin"
  }
  dict set known $pin 1
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] eq "SIGNAL" && ![dict exists $known $name]} {
    error "floorplan: port $name has no place in the pin order"
  }
}

# Find the pin tracks clear of the supply straps
set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[[$box getTechLayer] getName] eq $pin_layer && [$box yMin] <= [[$block getCoreArea] yMin]} {
        lappend straps [list [$box xMin] [$box xMax]]
      }
    }
  }
}
set layer [[$db getTech] findLayer $pin_layer]
set pitch [expr {double([$layer getPitch]) / $dbu}]
set offset 0.012
set clearance [expr {double([$layer getSpacing] + [$layer getWidth]) / $dbu}]
set tracks {}
for {set x $offset} {$x < $die_width - 0.2} {set x [expr {$x + $pitch}]} {
  set free [expr {$x > 0.2}]
  foreach strap $straps {
    lassign $strap low high
    if {$x * $dbu > $low - $clearance * $dbu && $x * $dbu < $high + $clearance * $dbu} {
      set free 0
    }
  }
  if {$free} {
    lappend tracks $x
  }
}
set step [expr {[llength $tracks] / [llength $pins]}]
if {$step < $pin_pitch_tracks} {
  error "floorplan: [llength $pins] pins need [expr {$pin_pitch_tracks * [llength $pins]}] free M5 tracks, found [llength $tracks]"
}
set first [expr {([llength $tracks] - $step * ([llength $pins] - 1)) / 2}]

# Place the pins on the south edge
set index 0
foreach pin $pins {
  set x [lindex $tracks [expr {$first + $step * $index}]]
  place_pin -pin_name $pin -layer $pin_layer -location [list $x 0.1] -pin_size {0.024 0.2} -force_to_die_boundary
  incr index
}
puts [format "floorplan: %d pins on the south edge, one every %d free tracks" [llength $pins] $step]

write_db $build/2_floorplan.odb
report_design_area
