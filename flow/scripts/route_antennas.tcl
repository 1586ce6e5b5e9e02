# Antenna repair at global route with a margin of 20% on the ratio, since detailed routes come
# out longer than their guides: without it 17 nets broke the rule again after detailed routing,
# and the rows, full of decap and filler by then, had no room for their diodes.
repair_antennas -iterations 5 -ratio_margin 20
check_antennas
