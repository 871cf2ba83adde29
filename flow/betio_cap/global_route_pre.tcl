# Top global routing settings

# Reserve few tracks beyond the blockages that the router already counts. M6 is the only horizontal signal layer
# over the tracker macros and carries no power at the top, and M4 carries only the macros' pins, so both are
# given to the router whole: the platform's 25% reserve left the wires that cross the macros between the
# tracker's banks and its update logic 2,700 tracks short. M2 and M3 keep a little for pin access.
set_global_routing_layer_adjustment M2 0.10
set_global_routing_layer_adjustment M3 0.05
set_global_routing_layer_adjustment M4 0.0
set_global_routing_layer_adjustment M5 0.05
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.05
