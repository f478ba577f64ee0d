# After the power grid

# Check that every strap, rail and macro pin joins its net
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Save the design as DEF
write_def [file join $::env(RESULTS_DIR) 2_4_floorplan_pdn.def]
