# Slice settings

# Synthesis
set design wcu_slice
set clock_period_ps 943

# Floorplan
set target_utilization 0.56
set aspect_ratio 2.0
# Outline from the placed area: the estimate gave 275 rows, where the placed slice measured 55.29% (seventh
# routed top). Each row moves it by 0.41 points, so 273 rows (147.42 x 73.71 um) give about 56.1%.
set die_rows 273
set core_margin 0.54
set repair_growth 0.05
set macro_halo 3.0
set pin_layer M5
set pin_pitch_tracks 2

# Power grid
set supply_pin_layer M6
set strap_m5_width 0.12
set strap_m5_spacing 0.072
# The grid leaves out the straps in a bank's halo, and at 5.4 um the rail ends beside it dropped 0.81%
set strap_m5_pitch 2.7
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

# Clock tree and repair after it
set cts_cluster_diameter 25
set cts_buffer_distance 30
set clock_wire_length 50
set sram_clock_buffer BUFx24_ASAP7_75t_L
set setup_margin_cts 10
set slew_margin 20
# Routed nets came out up to 47 ps slower than their global-route estimate, on weak drivers of long nets
set slew_margin_route 35
set max_utilization_cts 0.66

# Hold margin: 6 ps kept for flat timing, plus some of what legalization and routing take back
set hold_margin 10

# Routing
set route_layer_bottom M2
set route_layer_top M6
set clock_layer_bottom M5
set clock_layer_top M6
set route_layer_adjustment 0.25
set fill_cells {}
foreach flavour {L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}

# Scan
set scan_map {DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L}
set scan_exclude {*_sync.meta* *_reset.meta* *_reset.stage*}
set scan_chains {clk {scan_in scan_out}}
set scan_column 5.4
