# Parasitics of a routed DEF at one corner

foreach name {EXTRACT_DEF EXTRACT_LEFS EXTRACT_RULES EXTRACT_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "extract_corner: ERROR $name is not set"
        exit 2
    }
}
foreach file [concat $::env(EXTRACT_LEFS) [list $::env(EXTRACT_DEF) $::env(EXTRACT_RULES)]] {
    if {![file readable $file]} {
        puts "extract_corner: ERROR cannot read $file"
        exit 2
    }
}

# Read the layout
foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Extract with the corner's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
puts "extract_corner: wrote $::env(EXTRACT_SPEF)"
