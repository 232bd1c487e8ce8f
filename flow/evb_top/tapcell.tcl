# Rows are cut at the larger of the two macro halos, so that no row segment reaches
# under a halo.
set halo [expr {max($::env(EVB_BAND_HALO), $::env(EVB_SRAM_HALO))}]
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) -halo_width_x $halo -halo_width_y $halo
