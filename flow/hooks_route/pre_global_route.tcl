# Before global route

# Pad the tie cells for the legalisations after repair
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Route signals on met1 to met4 and clocks on met3 and met4; met5 is power
set_routing_layers -signal met1-met4 -clock met3-met4

# Keep room on the lower layers for pin access
# The shares on met1 and met2 cut the detailed router's work there. met3 and
# met4 carry under a sixth of their tracks, so they keep only 5%: with 10%,
# three gcell edges at the mouth of the channel between F1 and F3 overflowed.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.05
