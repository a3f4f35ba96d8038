# Top settings

# Synthesis
set design bowfin_wcu
set clock_period_ps 943

# Floorplan
set port_band 5.4
# The ingress port registers need about three delay cells an input for hold, which the thin band could not hold
set port_band_north 13.5
set spine_height 15.12
set edge_margin 1.08
set column_channel 8.1
set staging_halo 1.08
set max_channel 10.0
set pin_layer_edges M7
set pin_layer_west M6
# The ingress and return pins take every free M7 track over their slices
set pin_pitch_tracks 1

# Taps
set tap_distance 25
set macro_halo 1.08

# Power grid
set strap_m7_width 0.544
set strap_m7_spacing 0.4
set strap_m7_pitch 10.8
set strap_m7_offset 2.0
# M8 and M9 mesh: two pairs in each 10.8 um
# The third routed top dropped 2.41% on VDD at the slices (limit 1.8%), with its largest currents in the M9 straps
# under the bump pads and in the M8 straps that lead to the slices' centres. The deck caps M8 and M9 at 2 um wide,
# so the mesh halves its pitch in place of widening, with 1 um between the straps of a pair (M8.S.8, M9.S.8).
set strap_mesh_width 1.6
set strap_mesh_spacing 1.0
set strap_mesh_pitch 5.4
set strap_m8_offset 3.0
set strap_cut_pitch 0.078
set strap_stack_columns 2
set strap_m9_offset 3.0
# SRAM straps, in the SRAMs' own grid: M5 across their M4 rails, M6 under the M7 straps
set sram_m5_width 0.12
set sram_m5_spacing 0.072
set sram_m5_pitch 2.7
set sram_m5_offset 0.3
set sram_m6_width 0.288
set sram_m6_spacing 0.096
set sram_m6_pitch 2.7
set sram_m6_offset 0.3
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# Placement
set place_density 0.60
# Setup fell by 28 to 38 ps from the placement estimates to global route in the routed top, where repair still
# runs on those estimates. A hold margin of 20 ps took 18,000 endpoints into hold repair, whose buffers then
# could not be legalized beside the ingress registers.
set setup_margin 20
set hold_margin 5
set input_delay_cell HB4xp67_ASAP7_75t_L
# Hold delay cells at an SRAM's or a slice's pins, where an HB1xp67 drove the pin over the slew limit. The HB cells
# differ in delay, not drive: as HB4xp67 they drove staging SRAM pins in 104 to 114 ps at SS over 1 to 5 um of wire
# (run F of the record Edge channel run), so these are buffers.
set macro_hold_cell BUFx4f_ASAP7_75t_L
# Counted over the whole core, where the macros alone take 73%
set max_utilization 0.95

# Clock tree
set cts_cluster_diameter 25
# The tree builder puts the clock gates on a tree of their own, whose clusters default to the core's width (297 um in
# the fourth routed top): a leaf buffer fed gates up to 111 um away, and the repeaters on those wires came late.
set cts_gate_cluster_diameter 25
set cts_gate_cluster_size 4
set clock_gate_sinks 256
# A gate's copy also serves no registers wider apart than this, so that it stands among them (fourth routed top: the
# fetch output gate's copies served both the bottom channel and the middle one, 80 um apart)
set clock_gate_span 50
# Slice clock taps: the buffer by each pin, and the delay estimate for choosing its tap
set slice_clock_buffer BUFx16f_ASAP7_75t_L
set slice_clock_buffer_ps 25
set slice_clock_wire_ps 0.4
# A tap 172 um from a slice pin came in 100 ps over its estimate, after the long wire was buffered
set clock_tap_reach 60
set slew_margin 20
set cts_buffer_distance 40

# Routing
set route_layer_bottom M2
set route_layer_top M7
set clock_layer_bottom M6
set clock_layer_top M7
set route_adjustment 0.25
# M7 carries the long straight buses over the slices, with few vias to leave room for
set route_adjustment_m7 0.10
set route_congestion_iterations 20
set route_iterations 64

# Fill
set filler_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L}

# Scan
set scan_map {DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L}
set scan_exclude {*_sync.meta* *_reset.meta* *_reset.stage*}
set scan_chains {clk {scan_in[4] scan_out[4]} ring_clk {scan_in[5] scan_out[5]}}
set scan_strip 10.8
