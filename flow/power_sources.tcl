# Supply feed points for the IR drop check

foreach name {SOURCES_DEF SOURCES_LEFS SOURCES_OUTPUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "power_sources: $name is not set"
        exit 1
    }
}
foreach file [concat $::env(SOURCES_LEFS) [list $::env(SOURCES_DEF)]] {
    if {![file readable $file]} {
        puts "power_sources: cannot read $file"
        exit 1
    }
}

# Read the routed design
foreach lef $::env(SOURCES_LEFS) {
    read_lef $lef
}
read_def $::env(SOURCES_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Take both ends of every met5 strap that spans the core from west to east
# The chip grid joins the straps there. Each point lies half a strap width in
# from the end, so that it falls on the strap's metal.
set lines [list "\[power\]"]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        puts "power_sources: no net $net_name"
        exit 1
    }
    set points {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "met5"} {
                continue
            }
            if {[$wire getDX] <= [$wire getDY] || [$wire xMin] > [$core xMin] || [$wire xMax] < [$core xMax]} {
                continue
            }
            set half [expr {[$wire getDY] / 2}]
            set y [expr {double([$wire yMin] + $half) / $dbu}]
            lappend points [format {["met5", %.3f, %.3f]} [expr {double([$wire xMin] + $half) / $dbu}] $y]
            lappend points [format {["met5", %.3f, %.3f]} [expr {double([$wire xMax] - $half) / $dbu}] $y]
        }
    }
    if {[llength $points] == 0} {
        puts "power_sources: no met5 strap of $net_name spans the core"
        exit 1
    }
    puts "power_sources: $net_name fed at [llength $points] strap ends"
    lappend lines "sources.$net_name = \[" "    [join $points ",\n    "]," "\]"
}

set stream [open $::env(SOURCES_OUTPUT) w]
puts $stream [join $lines \n]
close $stream
puts "power_sources: wrote $::env(SOURCES_OUTPUT)"
