# Top power grid, placement, clock tree, routing and GDS
