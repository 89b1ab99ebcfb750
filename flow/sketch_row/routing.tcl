# Signals route M2 to M6 and the clock M4 to M6. M2 loses half its tracks
# to the pins of the cells and M3 a third to the pin access above them.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M6 0.2
