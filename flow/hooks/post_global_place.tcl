# After global placement

# Free the capture cells for sizing and legalization
# They were fixed under their macro pins only to keep global placement from
# pulling them into the centre band.
set block [ord::get_db_block]
set stream [open [file join $::env(RESULTS_DIR) capture_cells.txt]]
set freed 0
foreach name [split [string trim [read $stream]] \n] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "post_global_place: capture cell $name is gone"
    }
    $inst setPlacementStatus PLACED
    incr freed
}
close $stream
puts "post_global_place: $freed capture cells freed"

# Stitch the scan chains by placement
source $::env(SCAN_STITCH_TCL)

# Join the supply pins of the lockup latches and scan-out gates
global_connect

# Save the design as DEF
write_def [file join $::env(RESULTS_DIR) 3_3_place_gp.def]
