# keep-out around every macro, so its pins stay reachable; pieces of row
# narrower than ROW_MIN_WIDTH go too
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO) -row_min_width $::env(ROW_MIN_WIDTH)
