# Routing layers and global-route capacity, sourced ahead of every global route

# Signals stay on met1 to met4; met5 carries only the power grid.
set_routing_layers -signal met1-met4 -clock met3-met4

# The SRAMs block met1 to met4, so every route between their sides must
# pass through the channels and strips around them. At 0.45 and 0.35 on
# met1 and met2 those ran out of tracks and about 900 nets stayed routed
# over the macros. Floorplan g's channels hold wires only, and at 0.2 on
# met1 and met2 its probe overflowed by 1,017 there against 680 at 0.1.
# Region adjustments that keep 0.2 over the rows alone wrap the zero
# capacity of the macros' gcells (GRT-0114). The placer would read these
# too and inflate cells, so they are set only here.
set_global_routing_layer_adjustment met1 0.1
set_global_routing_layer_adjustment met2 0.1
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.05
