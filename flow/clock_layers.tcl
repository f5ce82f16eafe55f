# CLOCK LAYERS
# Clock nets that drive no register take M6 and M7, where the top level's
# wide rule is defined and the resistance is 12 ohm/um against 19 to 20 on
# M4 and M5, which the platform's range gave them. Nets that reach registers
# stay on the signal range.
set_routing_layers -clock M6-M7
