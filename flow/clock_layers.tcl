# CLOCK LAYERS
# Clock nets that drive no register take M5 to M7, where they have 12 to
# 19 ohm/um against 20 on M4, the bottom of the platform's range. Nets that
# reach registers stay on the signal range. With M6 and M7 alone, the
# global route of the tree took 49 minutes and dropped the wide rule of
# three top-level nets to clear congestion (GRT-0273), because the rule is
# defined on those two layers only.
set_routing_layers -clock M5-M7

# M5 AND M6 HEADROOM
# The first pass of release 1.1 ended its 30 congestion iterations with five
# M6 edges one track over (capacity 6, usage 7) in the channels beside the
# ring macros at y = 53 um, under the lane buses and the top level's wide
# rule, and stopped (GRT-0116, which advised 12% for the 25% adjustment).
# M5 and M6 keep 15% in hand, the other layers the platform's 25%. The tree
# stage routes with the same headroom as the global route stage, so that
# the tree is balanced on a route like the one that stage makes. On the
# repaired RTL's tree the route took 875 s at 25% (6 threads) and 427 s at
# 15% (4 threads), the latter without overflow.
set_global_routing_layer_adjustment M5-M6 0.15
