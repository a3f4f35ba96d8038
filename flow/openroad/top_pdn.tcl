# Top taps and power grid
source flow/settings/bowfin_wcu.tcl
set build build/$design
set database $build/2_floorplan.odb
source flow/openroad/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Place the taps
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails, M7 straps and the M8 and M9 mesh, supply pins on M9
# pdngen counts strap offsets from the core's edge, so the M7 straps are shifted back to the die origin that the
# pin placement kept clear.
set core_x [expr {double([[$block getCoreArea] xMin]) / $dbu}]
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M7 -width $strap_m7_width -spacing $strap_m7_spacing -pitch $strap_m7_pitch \
  -offset [expr {$strap_m7_offset - $core_x}]
add_pdn_stripe -grid core -layer M8 -width $strap_mesh_width -spacing $strap_mesh_spacing -pitch $strap_mesh_pitch \
  -offset $strap_m8_offset
add_pdn_stripe -grid core -layer M9 -width $strap_mesh_width -spacing $strap_mesh_spacing -pitch $strap_mesh_pitch \
  -offset $strap_m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M7 M8}

# Join the rails to the M7 straps by narrow stacks
# At the strap's full width each stack put 0.5 um landing pads across 14 M3 tracks at every rail under every strap,
# and the seventh routed top kept 47 M3 spacing and short markers between signal wires and those pads. Two cuts a
# layer leave about four M3 tracks to a pad. The cuts stand strap_cut_pitch apart, since pdngen's default arrays
# put the V6 cuts 34 nm apart against the deck's 45 nm (V6.S.1-2-3).
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch $strap_cut_pitch -max_columns $strap_stack_columns

# Space the V8 cuts to the deck's 57 nm
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the slices' M6 supply pins to the M7 straps
# The default V6 arrays under wide straps stand 34 nm apart against the deck's 45 nm.
define_pdn_grid -name slices -macro -cells wcu_slice -grid_over_boundary
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}

# Join the SRAMs' M4 rails to the M7 straps through M5 and M6 straps
# Stacks straight from M4 to M7 met each rail only under the one M7 strap pair that crosses an SRAM, and the
# descriptor SRAM dropped 2.54% on VDD in the second routed top. M5 straps across the rails and M6 straps under
# the M7 straps spread each SRAM's current over many cuts, as the slice's M5 straps do over its banks.
define_pdn_grid -name srams -macro -cells {fakeram_256x128 fakeram7_64x28} -halo [lrepeat 4 $macro_halo] \
  -grid_over_boundary
add_pdn_stripe -grid srams -layer M5 -width $sram_m5_width -spacing $sram_m5_spacing -pitch $sram_m5_pitch \
  -offset $sram_m5_offset
add_pdn_stripe -grid srams -layer M6 -width $sram_m6_width -spacing $sram_m6_spacing -pitch $sram_m6_pitch \
  -offset $sram_m6_offset
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# Block M6 over the slices
# The floorplan read the slice abstract without its M6 obstruction, so it stands here as a routing blockage, as
# the abstract draws it. Over the whole outline, the 0.54 um strips along the slices' east and west edges had no
# M6 either: a net that crossed a slice on M7 could not turn towards the spine there, and global routing
# overflowed on M6 in the gcells at those edges (175 of 190 overflows in the first global route on the closed
# routing abstract).
source $build/wcu_slice_m6_obstruction.tcl
set m6 [[[ord::get_db] getTech] findLayer M6]
set slice_blockages 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "wcu_slice"} continue
  set box [$inst getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  set orient [$inst getOrient]
  foreach rect $slice_m6_obstruction {
    lassign [lmap value $rect {expr {round($value * $dbu)}}] x1 y1 x2 y2
    # Mirror about the vertical axis for MY (FN) and R180 (S), about the horizontal axis for MX (FS) and R180
    if {$orient in {MY R180}} {
      lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
    }
    if {$orient in {MX R180}} {
      lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
    }
    if {$orient ni {R0 MY MX R180}} {
      error "pdn: [$inst getName] stands in orientation $orient"
    }
    odb::dbObstruction_create $block $m6 [expr {[$box xMin] + $x1}] [expr {[$box yMin] + $y1}] \
      [expr {[$box xMin] + $x2}] [expr {[$box yMin] + $y2}]
    incr slice_blockages
  }
}
puts "pdn: $slice_blockages M6 blockages over the slices from the abstract's obstruction"

# Close the channels between the outer slices and the die edge below M7
# In run E of the second ECO runs, seven nets from the north port band to the spine ran 77 to 80 um on M3 or M5 in
# the 1 um channel between the east slices and the die's east edge, where no repeater can stand, and read up to
# 122.8 ps of slew at SS against 90 ps (M3 has 36 ohm/um, M7 12.5). With M2 to M6 blocked there beside each slice,
# such a net crosses the slice on M7 like the other crossings, where the post-route ECO puts a repeater on each side
# of the crossing. A placement blockage keeps cells, whose pins would need M2, out of the same channel.
set die [$block getDieArea]
set channel_blockages 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "wcu_slice"} continue
  set box [$inst getBBox]
  set channels {}
  if {[$box xMin] - [$die xMin] <= round(2 * $edge_margin * $dbu)} {
    lappend channels [list [$die xMin] [$box xMin]]
  }
  if {[$die xMax] - [$box xMax] <= round(2 * $edge_margin * $dbu)} {
    lappend channels [list [$box xMax] [$die xMax]]
  }
  foreach channel $channels {
    lassign $channel x1 x2
    foreach layer_name {M2 M3 M4 M5 M6} {
      odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer $layer_name] $x1 [$box yMin] $x2 [$box yMax]
      incr channel_blockages
    }
    odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]
  }
}
if {$channel_blockages != 20} {
  error "pdn: expected M2 to M6 blockages in four edge channels, made $channel_blockages"
}
puts "pdn: $channel_blockages M2 to M6 blockages in the channels between the slices and the die's east and west edges"

# Check every supply pin
check_power_grid -net VDD
check_power_grid -net VSS

# Report the first M7 strap pair against the band that the pins keep clear
set first ""
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
        set x [expr {double([$box xMin]) / $dbu}]
        if {$first eq "" || $x < $first} {
          set first $x
        }
      }
    }
  }
}
set last [expr {$first + 2 * $strap_m7_width + $strap_m7_spacing}]
if {$first < $strap_m7_offset - 1.0 || $last > $strap_m7_offset + 1.0 + 2 * $strap_m7_width + $strap_m7_spacing} {
  error [format "pdn: M7 straps from %.3f to %.3f um leave the band kept clear of pins" $first $last]
}
puts [format "pdn: M7 strap pairs from %.3f to %.3f um every %.1f um" $first $last $strap_m7_pitch]
puts "pdn: [llength [$block getInsts]] instances with taps"

write_db $build/2_pdn.odb
