# Routing layers and global-route capacity, sourced ahead of every global route

# Signals stay on met1 to met4; met5 carries only the power grid.
set_routing_layers -signal met1-met4 -clock met3-met4

# Heavier derating of the lower layers spreads the routes before detailed
# routing. The placer would read these too and inflate cells, so they are
# set only here.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
