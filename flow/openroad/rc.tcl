# Layer parasitics

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Estimate clock wires on the trunk layer
set_wire_rc -clock -layer $clock_layer_bottom

# Route signals up to the slice's top layer
set_routing_layers -signal $route_layer_bottom-$route_layer_top
