# Timing model of one mode at one corner

foreach library $::env(HANDOFF_LIBS) {
    read_liberty $library
}
foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
read_def $::env(HANDOFF_DEF)
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)

# Write the model of the only corner loaded
puts "handoff: writing $::env(HANDOFF_LIBRARY)"
write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name $::env(HANDOFF_CELL) $::env(HANDOFF_MODEL)

# Drop the supply nets, which the writer gives as plain input pins; the
# abstract carries them as supply pins
set input [open $::env(HANDOFF_MODEL)]
set lines [split [read $input] \n]
close $input
set kept {}
set dropped 0
set skip 0
foreach line $lines {
    if {[regexp {^\s*pin\("(VDD|VSS)"\) \{} $line]} {
        set skip 1
        incr dropped
    } elseif {$skip && [regexp {^\s*\}\s*$} $line]} {
        set skip 0
    } elseif {$skip && ![regexp {^\s*(direction|capacitance)\s*:} $line]} {
        puts "handoff: ERROR, a supply pin of the model holds more than a direction: $line"
        exit 1
    } elseif {!$skip} {
        lappend kept $line
    }
}
if {$dropped != 2} {
    puts "handoff: ERROR, found $dropped of the two supply pins in the model"
    exit 1
}
set text [join $kept \n]
set output [open $::env(HANDOFF_MODEL) w]
puts -nonewline $output $text
close $output
puts "handoff: wrote $::env(HANDOFF_MODEL) without its two supply pins"
