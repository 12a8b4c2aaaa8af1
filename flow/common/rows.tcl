# The kit's cells carry their own well ties, so no tap cells are placed.
# Rows keep 4.8 um beside a bank and one row above and below it, room to reach its pins.
cut_rows -halo_width_x 4.8 -halo_width_y 3.78
