# The foot of the partition's column, below the table, carries every port's net and its port
# buffer. With the BIST collar's reset term in the netlist, global routing overflowed there by
# 10 to 16 edges on Metal3 and Metal4, at capacities of 14 to 17 tracks. Region adjustments
# only take capacity away, so routing keeps less of Metal3 to Metal5 back everywhere than
# placement assumed (fastroute.tcl).
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.05
