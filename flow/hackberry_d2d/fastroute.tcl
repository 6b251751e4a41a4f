set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# Over the SRAMs, which block M1 to M4, M6 is the only layer along x. The
# write data of each column's west SRAM crosses it to the slice's txf pins
# below, and at a reserve of 0.25 those pin edges overflowed by one track in
# about 170 places.
set_global_routing_layer_adjustment M6 0.10

set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
