# After macro placement

# Drop the soft halos that the stock macro step adds round the fixed macros
# Its halos reach into the outer channels, where the capture registers belong,
# and at AE1 out to the core edge. The floorplan's own halos and channel
# blockages stay.
set dropped 0
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getInstance] ne "NULL" && [$blockage isSoft]} {
        odb::dbBlockage_destroy $blockage
        incr dropped
    }
}
puts "post_macro_place: dropped $dropped soft macro halos"

# Save the design as DEF
write_def [file join $::env(RESULTS_DIR) 2_2_floorplan_macro.def]
