# After filler cells

# Connect the filler supplies
global_connect

# Save the design as DEF
write_def [file join $::env(RESULTS_DIR) 5_3_fillcell.def]
