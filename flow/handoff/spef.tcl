# Parasitics of one extraction corner

# Read the routed DEF, as sign-off reads the layout
foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
read_def $::env(HANDOFF_DEF)

# Extract with the kit's rules of this corner
puts "handoff: extracting with [file tail $::env(HANDOFF_RULES)]"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)

write_spef $::env(HANDOFF_SPEF)
puts "handoff: wrote $::env(HANDOFF_SPEF)"
