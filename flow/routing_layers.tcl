# ROUTING LAYERS
# Metal2 is held back most, because crowding it is what slows the detailed
# router on this kit. The overflow that remains sits at the west mouth of the
# channel where the pin edges of the transpose and weighting-matrix SRAMs face
# each other: 55 at 0.65 and 0.50 on Metal2 and Metal3, and 5 at 0.50 and
# 0.35 with 0.15 on Metal5, all on horizontal edges.
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.50
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.10
