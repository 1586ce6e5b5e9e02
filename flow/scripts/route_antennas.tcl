# A 20% ratio margin is used, because detailed routes come out longer than their guides. Without
# it 17 nets broke the rule again when the rows had no room left for diodes.
repair_antennas -iterations 5 -ratio_margin 20
check_antennas
