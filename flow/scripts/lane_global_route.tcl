# Layer adjustments
# Global routing left M4 and M5 at 9% and M2 and M3 at 45%, and detailed routing spent its
# first 42 minutes in those two. Less room on them moves wires up.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M5 0.15
