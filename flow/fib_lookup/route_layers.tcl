# Global routing layers

set_routing_layers -signal $min_routing_layer-$guard_routing_layer -clock $min_clock_layer-$guard_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
set_global_routing_layer_adjustment $guard_routing_layer 1.0
