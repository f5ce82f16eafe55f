# CLOCK LAYERS
# Clock nets that drive no register take M5 to M7, where they have 12 to
# 19 ohm/um against 20 on M4, the bottom of the platform's range. Nets that
# reach registers stay on the signal range. With M6 and M7 alone, the
# global route of the tree took 49 minutes and dropped the wide rule of
# three top-level nets to clear congestion (GRT-0273), because the rule is
# defined on those two layers only.
set_routing_layers -clock M5-M7
