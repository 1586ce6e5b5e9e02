# Decap in every free row site that takes one, plain filler in the rest, before detailed
# routing so that the router sees them. The placer fills each gap with the widest cells first.
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
