# Top global route layers

set_routing_layers -signal M2-M7 -clock M4-M7

# Derate every layer by a quarter, but M4 and M6 by 10%
# In the spine, M4 and M6 carry the long buses and reach few pins, and the supply via stacks under the M7 straps
# are already obstructions of their own, so the stock quarter left the buses short of tracks that detailed
# routing can use.
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M6 0.10
