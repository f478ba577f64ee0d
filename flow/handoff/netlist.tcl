# Verilog netlists

read_db $::env(HANDOFF_ODB)

# Find the cells without logic: taps, fill and cells with supplies alone. Antenna
# diodes stay, since the parasitics hold their pins
set physical {}
set physical_types {COVER COVER_BUMP RING PAD_SPACER CORE_FEEDTHROUGH CORE_SPACER CORE_WELLTAP ENDCAP*}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                set signal 1
            }
        }
        set type [$master getType]
        if {!$signal || [lsearch -glob $physical_types $type] >= 0} {
            lappend physical [$master getName]
        }
    }
}

# Write the logic alone, as the final netlist of the flow is written
puts "handoff: [llength $physical] cell types without logic left out of [file tail $::env(HANDOFF_NETLIST)]"
write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
puts "handoff: wrote $::env(HANDOFF_NETLIST)"

# Keep every cell with its supplies for layout against schematic
write_verilog -include_pwr_gnd $::env(HANDOFF_PG_NETLIST)
puts "handoff: wrote $::env(HANDOFF_PG_NETLIST)"
