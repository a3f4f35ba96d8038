# Slice settings

# Synthesis
set design wcu_slice
set clock_period_ps 943

# Floorplan
set target_utilization 0.56
set aspect_ratio 2.0
set core_margin 0.54
set repair_growth 0.05
set macro_halo 3.0
set pin_layer M5
set pin_pitch_tracks 2

# Power grid
set supply_pin_layer M6
set strap_m5_width 0.12
set strap_m5_spacing 0.072
set strap_m5_pitch 5.4
set strap_m5_offset 0.3
set strap_m6_width 0.288
set strap_m6_spacing 0.096
set strap_m6_pitch 5.4
set strap_m6_offset 0.513

# Placement
set place_density 0.70
set tap_distance 25
set setup_margin 0
set max_utilization 0.62

# Routing
set route_layer_bottom M2
set route_layer_top M6
set clock_layer_bottom M5
set clock_layer_top M6

# Scan
set scan_map {DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L}
set scan_exclude {*_sync.meta* *_reset.meta* *_reset.stage*}
set scan_chains {clk {scan_in scan_out}}
set scan_column 5.4
