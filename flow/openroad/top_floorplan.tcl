# Top floorplan
source flow/settings/wcu_slice.tcl
set slice_build build/$design
source flow/settings/bowfin_wcu.tcl
set build build/$design
source flow/openroad/load.tcl

# Read the slice views that make names, else the placed slice's
set slice_lef [expr {[info exists ::env(SLICE_LEF)] ? $::env(SLICE_LEF) : "$slice_build/3_place.lef"}]
set slice_lib [expr {[info exists ::env(SLICE_LIB_SS)] ? $::env(SLICE_LIB_SS) : "$slice_build/3_place_ss.lib"}]
# Read the slice abstract without its M6 obstruction, and with its M1 to M5 obstructions over the whole outline
# The global router also closes the layer above a block's highest obstruction, which left no M7 over the slices
# for the ingress and return wires. The power grid stage puts the M6 obstruction back as a routing blockage.
# The abstract's obstructions leave a 0.54 um strip free along the east and west edges and 0.21 um along the north
# edge. The detailed router used the east and west strips as vertical channels on M5, with M4 and M6 jogs at the
# obstruction's edge, and 144 violations stayed there (third routed top). The routing copy therefore closes
# M1 to M5 over the whole outline; the pins lie inside the obstruction at the south edge, as in the abstract.
set abstract [open $slice_lef]
set lines [split [read $abstract] \n]
close $abstract
set routing_lef $build/wcu_slice_route.lef
set abstract [open $routing_lef w]
set section ""
set skip 0
set full 0
set outline ""
foreach line $lines {
  regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height
  if {[regexp {^\s*(OBS|END)\s*$} $line -> word]} {
    set section $word
  }
  if {$section eq "OBS" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    set skip [expr {$layer eq "M6"}]
    set full [expr {$layer in {M1 M2 M3 M4 M5}}]
    set outline ""
  } elseif {$skip && ![regexp {^\s*RECT} $line]} {
    set skip 0
  } elseif {$full && ![regexp {^\s*RECT} $line]} {
    set full 0
  }
  if {$full && [regexp {^(\s*)RECT} $line -> indent]} {
    if {$outline eq ""} {
      set outline "${indent}RECT  0 0 $width $height ;"
      puts $abstract $outline
    }
    continue
  }
  if {!$skip} {
    puts $abstract $line
  }
}
close $abstract
read_lef $routing_lef
read_liberty $slice_lib

read_verilog $build/synth.v
link_design $design
read_sdc flow/constraints/$design.sdc
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the slices and SRAMs by query
set slices {}
set staging {}
set descriptor {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    wcu_slice { lappend slices [$inst getName] }
    fakeram_256x128 { lappend staging [$inst getName] }
    fakeram7_64x28 { lappend descriptor [$inst getName] }
  }
}
set slices [lsort -dictionary $slices]
set staging [lsort -dictionary $staging]
if {[llength $slices] != 4 || [llength $staging] != 2 || [llength $descriptor] != 1} {
  error "floorplan: expected four slices, two staging SRAMs and one descriptor SRAM, found $slices, $staging, $descriptor"
}
proc master_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}
lassign [master_size [lindex $slices 0]] slice_width slice_height
lassign [master_size [lindex $staging 0]] staging_width staging_height
lassign [master_size $descriptor] descriptor_width descriptor_height

# Size the die
# The staging SRAMs are taller than a slice, so they set both band heights. The column holds them back to back,
# with a channel to each slice.
set band [expr {$staging_height + $staging_halo}]
set column [expr {2 * $staging_width + 2 * $column_channel}]
set die_width [expr {2 * $edge_margin + 2 * $slice_width + $column}]
set die_width [expr {ceil($die_width / 0.054) * 0.054}]
set die_height [expr {$port_band + $port_band_north + 2 * $band + $spine_height}]
set die_height [expr {ceil($die_height / 0.27) * 0.27}]
set spine_low [expr {$port_band + $band}]
set spine_high [expr {$spine_low + $spine_height}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0.54 0.54 [expr {$die_width - 0.54}] [expr {$die_height - 0.54}]] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: die %.2f x %.2f um, bands %.2f um, spine %.2f um, column %.2f um" \
  $die_width $die_height $band $spine_height $column]

# Place the slices with their pins on the spine
# Slices 0 and 1 are north, 2 and 3 south; the east slices are mirrored, so every slice's column edge faces the column.
set east_x [expr {$die_width - $edge_margin - $slice_width}]
set south_y [expr {$spine_low - $slice_height}]
set slice_places [list \
  [lindex $slices 0] $edge_margin $spine_high R0 \
  [lindex $slices 1] $east_x $spine_high MY \
  [lindex $slices 2] $edge_margin $south_y MX \
  [lindex $slices 3] $east_x $south_y R180]
foreach {name x y orient} $slice_places {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  [$block findInst $name] setPlacementStatus FIRM
}

# Place the staging SRAMs back to back in the north column, pins toward the slices
set column_x [expr {$edge_margin + $slice_width + $column_channel}]
set staging_y [expr {$die_height - $port_band_north - $staging_height}]
place_macro -macro_name [lindex $staging 0] -location [list $column_x $staging_y] -orientation R0
place_macro -macro_name [lindex $staging 1] -location [list [expr {$column_x + $staging_width}] $staging_y] -orientation MY

# Place the descriptor SRAM under the spine in the south column, pins west to the scoreboard logic
set descriptor_x [expr {$die_width / 2 - $descriptor_width / 2}]
set descriptor_y [expr {$spine_low - $staging_halo - $descriptor_height}]
place_macro -macro_name $descriptor -location [list $descriptor_x $descriptor_y] -orientation R0
foreach name [concat $staging $descriptor] {
  [$block findInst $name] setPlacementStatus FIRM
}

# Report the channels
proc inst_box {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
lassign [inst_box [lindex $slices 0]] nw_x1 nw_y1 nw_x2 nw_y2
lassign [inst_box [lindex $slices 1]] ne_x1 ne_y1 ne_x2 ne_y2
lassign [inst_box [lindex $slices 2]] sw_x1 sw_y1 sw_x2 sw_y2
lassign [inst_box [lindex $slices 3]] se_x1 se_y1 se_x2 se_y2
lassign [inst_box [lindex $staging 0]] a_x1 a_y1 a_x2 a_y2
lassign [inst_box [lindex $staging 1]] b_x1 b_y1 b_x2 b_y2
set channels [list \
  "west edge to slices" $nw_x1 \
  "north-west slice to staging SRAM" [expr {$a_x1 - $nw_x2}] \
  "staging SRAM to north-east slice" [expr {$ne_x1 - $b_x2}] \
  "slices to east edge" [expr {$die_width - $ne_x2}] \
  "staging SRAM to spine" [expr {$a_y1 - $spine_high}]]
set worst 0.0
foreach {label gap} $channels {
  puts [format "floorplan: channel %s %.2f um" $label $gap]
  set worst [expr {max($worst, $gap)}]
}
puts [format "floorplan: port band above the north slices %.2f um, below the south slices %.2f um" \
  [expr {$die_height - $nw_y2}] $sw_y1]
puts [format "floorplan: south column between the slices %.2f um" [expr {$se_x1 - $sw_x2}]]
if {$worst > $max_channel} {
  puts [format "floorplan: widest plain channel %.2f um exceeds %.1f um" $worst $max_channel]
} else {
  puts [format "floorplan: widest plain channel %.2f um, within %.1f um" $worst $max_channel]
}

# Place pins evenly over a stretch of one edge, on free tracks
proc edge_pins {pins edge low high layer_name} {
  global pin_pitch_tracks strap_m7_width strap_m7_spacing strap_m7_pitch strap_m7_offset die_width die_height
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set positions [expr {$edge in {west east} ? [$grid getGridY] : [$grid getGridX]}]
  set free {}
  foreach position $positions {
    set value [expr {double($position) / $dbu}]
    if {$value < $low || $value > $high} continue

    # Keep clear of the planned M7 straps
    if {$layer_name eq "M7"} {
      set phase [expr {fmod($value - $strap_m7_offset + 1.0, $strap_m7_pitch)}]
      if {$phase < 1.0 + 2 * $strap_m7_width + $strap_m7_spacing + 0.1} continue
    }
    lappend free $value
  }
  set step [expr {[llength $free] / max(1, [llength $pins])}]
  if {$step < $pin_pitch_tracks} {
    error "floorplan: [llength $pins] pins on the $edge edge need [expr {$pin_pitch_tracks * [llength $pins]}] tracks, found [llength $free]"
  }
  set first [expr {([llength $free] - $step * ([llength $pins] - 1)) / 2}]
  set index 0
  foreach pin $pins {
    set value [lindex $free [expr {$first + $step * $index}]]
    switch $edge {
      north { set location [list $value $die_height]; set pin_size {0.032 0.2} }
      south { set location [list $value 0] ; set pin_size {0.032 0.2} }
      west { set location [list 0 $value] ; set pin_size {0.2 0.032} }
      east { set location [list $die_width $value] ; set pin_size {0.2 0.032} }
    }
    place_pin -pin_name $pin -layer $layer_name -location $location -pin_size $pin_size -force_to_die_boundary
    incr index
  }
  puts [format "floorplan: %d pins on the %s edge from %.1f to %.1f um, one every %d free tracks" \
    [llength $pins] $edge $low $high $step]
}
proc bus {name low high} {
  set bits {}
  for {set i $low} {$i <= $high} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Weight ingress over the north slices
# Slice s takes weights 32s to 32s+31, so the west half carries slices 0 and 2 and the east half slices 1 and 3,
# weight by weight, and each bundle drops into the spine beside its slice pair. The east slices are mirrored, so
# their pins run from the east, and so do the east half's ports: in the same order as the west's, every bit had
# crossed the others in the band and the spine.
foreach {half first second x1 x2} [list west 0 2 $nw_x1 $nw_x2 east 1 3 $ne_x1 $ne_x2] {
  set pins {}
  set weights {}
  for {set weight 0} {$weight < 32} {incr weight} {
    lappend weights $weight
  }
  if {$half eq "east"} {
    set weights [lreverse $weights]
  }
  foreach weight $weights {
    foreach slice [list $first $second] {
      set base [expr {512 * $slice + 16 * $weight}]
      lappend pins {*}[bus wt_data $base [expr {$base + 15}]]
    }
  }
  if {$half eq "west"} {
    lappend pins wt_valid wt_ready wt_last {*}[bus wt_desc 0 5]
  }
  edge_pins $pins north $x1 $x2 $pin_layer_edges
}

# Mask port over the column
edge_pins [list mask_valid mask_ready mask_last {*}[bus mask_data 0 127]] north $a_x1 $b_x2 $pin_layer_edges

# Fetch return under the south slices, request under the column
# As over the north slices, the east half runs from the east.
foreach {first second x1 x2} [list 0 2 $sw_x1 $sw_x2 1 3 $se_x1 $se_x2] {
  set pins {}
  set entries {}
  for {set entry 0} {$entry < 288} {incr entry} {
    lappend entries $entry
  }
  if {$first == 1} {
    set entries [lreverse $entries]
  }
  foreach entry $entries {
    foreach slice [list $first $second] {
      lappend pins "fetch_rsp_data\[[expr {288 * $slice + $entry}]\]"
    }
  }
  edge_pins $pins south $x1 $x2 $pin_layer_edges
}
edge_pins [list fetch_req_valid fetch_req_ready {*}[bus fetch_req_line 0 7] fetch_rsp_valid] south $sw_x2 $se_x1 \
  $pin_layer_edges

# Ring, clocks, reset and test at the west end of the spine
set west_pins [list ring_clk ring_rst_n ring_in_valid {*}[bus ring_in_data 0 47] ring_out_valid {*}[bus ring_out_data 0 47] \
  clk rst_n test_mode scan_en scan_in\[0\] scan_in\[2\] scan_in\[4\] scan_in\[5\] scan_out\[0\] scan_out\[2\] \
  scan_out\[4\] scan_out\[5\]]
edge_pins $west_pins west $spine_low $spine_high $pin_layer_west

# Scan ports of the east slices at the east end of the spine
# From the west end, the wire across the die alone took 180 to 245 ps of the 60% budget that the function mode
# gives the scan ports, and the east slices' chains missed it by up to 144 ps after the tree.
edge_pins [list scan_in\[1\] scan_out\[1\] scan_in\[3\] scan_out\[3\]] east $spine_low $spine_high $pin_layer_west

# Check that every port has a place
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [llength [$bterm getBPins]] == 0} {
    error "floorplan: port [$bterm getName] has no pin"
  }
}

write_db $build/2_floorplan.odb
