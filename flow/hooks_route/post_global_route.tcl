# After global route

# Repair antennas with a margin on the ratio
# The margin covers the SRAM input pins, whose gate areas come from the
# run-time copy of their LEF, and the rerouting of the repaired nets.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file [file join $::env(REPORTS_DIR) grt_antennas.log]

# Time the routed estimate
estimate_parasitics -global_routing
source [file join [file dirname [info script]] stage_report.tcl]
stage_report 5_1_grt

# Save the design as DEF
write_def [file join $::env(RESULTS_DIR) 5_1_grt.def]
