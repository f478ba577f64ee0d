# After pin placement

# Save the design as DEF
write_def [file join $::env(RESULTS_DIR) 3_2_place_iop.def]
