# ROUTING RESOURCES
# Signals and clocks stay on M2 to M7; M8 and M9 belong to the power grid.
# Every layer keeps the platform's reserve of a quarter of its tracks, the
# capacity that the placer has judged congestion by since the floorplan. With
# more held back on M2 and M3 the tag compare and record read logic east of
# the western SRAMs overflowed.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
