set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# the top's cells stand mainly in its two columns and its routes run in the bus strips, where the
# partition's pin-access margin on metal2 and metal3 left the global router short of tracks that the
# detailed router had, so the top keeps back less
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 0.15
