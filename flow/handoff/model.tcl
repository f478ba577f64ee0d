# Timing model of one mode at one corner

foreach library $::env(HANDOFF_LIBS) {
    read_liberty $library
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)

# Write the model of the only corner loaded
puts "handoff: writing $::env(HANDOFF_LIBRARY)"
write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name $::env(HANDOFF_CELL) $::env(HANDOFF_MODEL)
puts "handoff: wrote $::env(HANDOFF_MODEL)"
