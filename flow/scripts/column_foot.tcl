# The column foot carries every port net and overflowed by 10 to 16 edges on Metal3 and Metal4.
# Region adjustments only take capacity away, so routing keeps less back everywhere.
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.05
