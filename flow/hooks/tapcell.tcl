# Rows and well taps

# Cut the rows round each macro and its halo
# Row pieces under 14 um are dropped, because the tap step leaves them without
# a tap.
cut_rows -halo_width_x $::env(MACRO_HALO_UM) -halo_width_y $::env(MACRO_HALO_UM) \
    -row_min_width 14

# Place the taps
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_HALO_UM) -halo_width_y $::env(MACRO_HALO_UM)
