# Global routing adjustments of the routing stage. Metal2 and Metal4 take the partition's figures,
# which keep detailed routing of Metal2 fast on IHP. About 490 nets cross the middle of the
# spine, where the test port and the clock root sit, and the two horizontal layers of its 150 um
# hold about 620 tracks, so Metal3 and Metal5 give up less than in the partition. With 0.5 and
# 0.15 there, and with 0.3 on Metal3 alone, global routing did not end without overflow.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.05

# TopMetal1 runs north to south with a 2.28 um pitch, so in the 150 um spine it only serves short
# hops, and the spine's supply straps already take about a fifth of it. Each hop also stacks vias
# down through Metal5. It keeps a third of its tracks free, to leave room for those vias and for
# the straps' own.
set_global_routing_layer_adjustment TopMetal1 0.3
set_routing_layers -signal Metal2-TopMetal1
