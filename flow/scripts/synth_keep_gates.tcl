# keep hand-placed clock gates
setattr -set keep 1 t:sg13g2_slgcp_1
