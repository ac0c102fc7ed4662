# LAYER CUTS
# Uncut, the global router counts on every track, and it left the spine's
# horizontal layers fuller than the detailed router could wire. The cuts
# follow what each layer loses to pin access, most on M2 and M3 beside the
# cells' pins, and least on M6 and M7, which are free over the banks. A gcell
# edge may still take wires beyond its cut share, but never beyond its tracks.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4 0.35
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.2
set_global_routing_layer_adjustment M7 0.15
