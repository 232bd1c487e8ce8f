# A tie cell that abuts some cells breaks npc.2, so keep a site free on either side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
