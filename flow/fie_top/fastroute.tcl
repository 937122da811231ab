# Global routing resources of fie_top. The columns beside the partitions carry the vertical traffic of
# the top, and the upper layers there hold no cell pins, so M5 to M7 keep more of their tracks than the
# platform's flat 25%.
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6-M7 0.10
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
