cut_rows -halo_width_x $::env(MACRO_KEEPOUT_X) -halo_width_y $::env(MACRO_KEEPOUT_Y)
