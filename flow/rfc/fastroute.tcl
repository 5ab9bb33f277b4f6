# Global-route capacity of the top. The shared settings (0.65 and 0.5) left 1,800 tracks of
# overflow on Metal2 and Metal3 at 44 % use; the top takes the lane's, at which the lane's
# detailed route is clean.
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.10
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
