# the kit has no taps or end caps, so only the rows under the macros and their halos go
cut_rows -halo_width_x 40 -halo_width_y 40
