# Self-contained constraints of one mode

foreach library $::env(HANDOFF_LIBS) {
    read_liberty $library
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# Read the mode with the clock tree built, so that port delays count from the
# propagated clock arrival
set ::clock_tree_built 1
puts "handoff: reading [file tail $::env(HANDOFF_MODE_SDC)]"
read_sdc $::env(HANDOFF_MODE_SDC)
set_propagated_clock [all_clocks]

# Write it back with every helper call resolved
write_sdc -digits 6 $::env(HANDOFF_SDC)
puts "handoff: wrote $::env(HANDOFF_SDC)"
