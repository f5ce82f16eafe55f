# CLOCK LAYERS
# Clock nets are kept on M4 to M7, where the tree's estimates (M5) hold. With
# the signal range, the third pass routed 60% of its clock wire on M2 and M3
# at about twice M5's resistance.
log_cmd set_routing_layers -clock M4-M7
