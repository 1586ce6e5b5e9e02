# layer adjustments
# About 490 nets cross the middle of the spine, whose 150 um hold about 620 horizontal tracks.
# Metal3 and Metal5 give up less than in the partition, since 0.5 and 0.15 left overflow.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.05

# TopMetal1 keeps a third of its tracks free for the straps and for the vias that its short
# spine hops stack down to Metal5.
set_global_routing_layer_adjustment TopMetal1 0.3
set_routing_layers -signal Metal2-TopMetal1
