# clock nets above the leaf clusters on the upper layers
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# cell pins crowd Metal2 and Metal3
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-[lindex [split $::env(SIGNAL_LAYERS) -] 1] 0.15
