# ROUTING RESOURCES
# Signals and clocks stay on M2 to M7; M8 and M9 belong to the power grid.
# The lower layers lose more of their capacity to cell pins and rails.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.2
