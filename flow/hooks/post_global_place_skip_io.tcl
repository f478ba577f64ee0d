# After placement without pins

# Save the design as DEF
write_def [file join $::env(RESULTS_DIR) 3_1_place_gp_skip_io.def]
