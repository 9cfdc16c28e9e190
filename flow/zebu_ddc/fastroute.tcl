# M2 keeps room for pin access; the upper layers carry the long buses and lose less
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3-M7 0.15
set_routing_layers -clock M4-M7
set_routing_layers -signal M2-M7
