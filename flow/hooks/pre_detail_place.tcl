# Before detailed placement

# Pad the tie cells, which break npc.2 when they abut some cells
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
