# After placement repair

# Save the design as DEF
write_def [file join $::env(RESULTS_DIR) 3_4_place_resized.def]
