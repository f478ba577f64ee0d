# After detailed placement, area-reduced derivative

# Add the spare clusters
# The scan chains are stitched by now, so the spares stay off them, and only
# the spares are legalised, with every placed cell locked.
source $::env(SPARES_TCL)
set spare_count [place_spare_cells [file join $::env(RESULTS_DIR) spare_cells.tsv] $::env(SPARE_CELL_TARGET) {} $::env(SPARE_CLUSTER_COUNT)]
if {$spare_count != $::env(SPARE_CELL_COUNT)} {
    error "post_detail_place: $spare_count spare cells, the derivative carries $::env(SPARE_CELL_COUNT)"
}

# Fix the spares where the list puts them
# In the 100 MHz grade the legalisations after the clock tree and global
# routing moved 24 spares by up to 8.3 um from their listed places. Fixed, they
# stay where the spare list and its document say.
set fixed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
        incr fixed
    }
}
if {$fixed != $spare_count} {
    error "post_detail_place: fixed $fixed spare cells, placed $spare_count"
}
puts "post_detail_place: $fixed spare cells fixed in place"

# Report and save the design
source [file join [file dirname [info script]] post_detail_place.tcl]
