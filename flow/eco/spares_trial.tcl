# Spare cells on a routed database

foreach name {SPARES_DB SPARES_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "spares_trial: ERROR $name is not set"
        exit 2
    }
}
set start [clock milliseconds]
set_thread_count 4

# Read the routed design and take out the fill cells
read_db $::env(SPARES_DB)
remove_fillers

# Add the spares
source [file join [file dirname [info script]] spares.tcl]
file mkdir $::env(SPARES_OUT)
place_spare_cells [file join $::env(SPARES_OUT) spare_cells.tsv]

# Save the design
write_db [file join $::env(SPARES_OUT) spares.odb]
write_def [file join $::env(SPARES_OUT) spares.def]
puts [format "spares_trial: done in %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
