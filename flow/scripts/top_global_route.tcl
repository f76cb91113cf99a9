# Layer adjustments
# In the first routed top (runs/top-route-1.rst) global routing left M2 and M3 at 32 and 35%,
# M7 at 2%, and the first detailed pass ended with 25,542 violations, three quarters of them on
# M2. Less room on M2 and M3 moves wires up, as it did in the lane.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M5 0.15
set_global_routing_layer_adjustment M6-M7 0.1
