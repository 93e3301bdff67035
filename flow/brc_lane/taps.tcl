# WELL TAPS
# The kit allows 30 um from any cell to a tap along its well. Taps stand 25 um
# apart in a checkerboard, so a row has one every 50 um and no cell is more
# than 25 um from a tap in its own row. Endcaps close every row segment, which
# covers the short rows beside the SRAMs.
tapcell \
    -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y $::env(MACRO_ROWS_HALO_Y)
