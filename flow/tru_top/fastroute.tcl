# TRU top routing resources

# Over the SRAM columns M6 is the only layer that runs across, and it carries
# straight wires between the logic channels with no pins to reach, so it
# keeps all of its tracks, where the layers that serve the cells keep 75%.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_global_routing_layer_adjustment M6 0.0

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
