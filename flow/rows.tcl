# rows stop a halo short of every macro, which keeps cells off their edges
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)
