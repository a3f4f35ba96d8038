# Top settings

# Synthesis
set design bowfin_wcu
set clock_period_ps 943

# Floorplan
set port_band 5.4
set spine_height 15.12
set edge_margin 1.08
set column_channel 8.1
set staging_halo 1.08
set max_channel 10.0
set pin_layer_edges M7
set pin_layer_west M6
# The ingress and return pins take every free M7 track over their slices
set pin_pitch_tracks 1

# Power grid, planned
set strap_m7_width 0.544
set strap_m7_spacing 0.4
set strap_m7_pitch 10.8
set strap_m7_offset 2.0

# Routing
set route_layer_bottom M2
set route_layer_top M7
set clock_layer_bottom M6
set clock_layer_top M7

# Scan
set scan_exclude {*_sync.meta* *_reset.meta* *_reset.stage*}
set scan_chains {clk {scan_in[4] scan_out[4]} ring_clk {scan_in[5] scan_out[5]}}
