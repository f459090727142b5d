# Global routing capacity at the top, in place of that of the floorplan
# The top's long routes run along the channels and the input column, which hold few cells, so less
# of each layer is kept back for pin access than in a partition
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4-Metal5 0.1
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
