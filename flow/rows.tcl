# Rows stop 5 um short of every macro, which leaves the router room at the SRAM pins.
cut_rows -halo_width_x 5 -halo_width_y 5
