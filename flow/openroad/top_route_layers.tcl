# Top global routing layers and capacity, for both global-route sessions

# Route signals on M2 to M7 and the clock trunks on M6 and M7, with M8 and M9 left to the grid
# The capacity that the global router takes off M2 to M6 is lowered from the settings' 0.25 to 0.15 here. With the
# routing abstract closed over the slice outline on M1 to M5, the first global route overflowed 82 to 89 times,
# all at the slices' east and west edges: nets from the repeaters beside a slice to the spine channel's registers
# ran out of vertical room in the spine's edge columns (M7 overflowed too) and turned on the blocked M6 over the
# slice; the stage then stopped in the global router's overflow iterations. Overall the demand was 27% of the
# derated capacity.
set_routing_layers -signal $route_layer_bottom-$route_layer_top -clock $clock_layer_bottom-$clock_layer_top
set top_route_adjustment 0.15
set_global_routing_layer_adjustment $route_layer_bottom-$route_layer_top $top_route_adjustment
set_global_routing_layer_adjustment M7 $route_adjustment_m7
