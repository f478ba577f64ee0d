# After the floorplan

source $::env(SCAN_SWAP_TCL)

# Save the design as DEF
write_def [file join $::env(RESULTS_DIR) 2_1_floorplan.def]
