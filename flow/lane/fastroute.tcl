# Global-route capacity of the lane. The channels' wires leave by both mouths and turn
# into the mid band beside the pairs, where the shared settings (0.65 and 0.5) left tens of
# gcells a track or two short; the detailed router routes the lane clean at these.
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.10
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
