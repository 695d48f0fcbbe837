# Lane taps

# Cut rows under the SRAMs and their halos, and tap every 25 um
# Sign-off wants each cell within 30 um of a tap along its wells.
tapcell -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y $::env(MACRO_ROWS_HALO_Y)
