# IHP needs no tap cells, so this only cuts rows at the halos
cut_rows -halo_width_x 10 -halo_width_y 10
