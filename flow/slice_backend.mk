# Slice clock tree, routing and hand-off views
