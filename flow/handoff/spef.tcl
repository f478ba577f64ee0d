# Parasitics of one extraction corner

read_db $::env(HANDOFF_ODB)

# Extract with the kit's rules of this corner
puts "handoff: extracting with [file tail $::env(HANDOFF_RULES)]"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)

write_spef $::env(HANDOFF_SPEF)
puts "handoff: wrote $::env(HANDOFF_SPEF)"
