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

# Keep less room on the lower layers where a grade asks for it
# GRT_LOWER_ADJUSTMENTS gives the shares of met1 and met2, and optionally of
# met3 and met4. In the low-power revision the word clusters put 32 register
# outputs and 32 data inputs in a few gcells each, wired across the band to
# the read multiplexers and from the write bus, and three gcell edges among
# the clusters under F4 and beside the Doppler registers overflowed by one
# track each, with free tracks left.
if {[info exists ::env(GRT_LOWER_ADJUSTMENTS)] && $::env(GRT_LOWER_ADJUSTMENTS) ne ""} {
    foreach layer {met1 met2 met3 met4} share $::env(GRT_LOWER_ADJUSTMENTS) {
        if {$share ne ""} {
            set_global_routing_layer_adjustment $layer $share
        }
    }
}
