# Signals route M2 to M7 and the clock M4 to M7. M2 loses half its tracks
# to the pins of the cells and M3 a third to the pin access above them.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.2
