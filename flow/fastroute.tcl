# The trial route of the floorplan used the same margins and layers. Layers
# above M4 hold no cell pins, so detailed routing needs less of them held back.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15
