# After detailed placement, 100 MHz grade

# Add the spare clusters
# The scan chains are stitched by now, so the spares stay off them, and only
# the spares are legalised, with every placed cell locked.
source $::env(SPARES_TCL)
set spare_count [place_spare_cells [file join $::env(RESULTS_DIR) spare_cells.tsv] $::env(SPARE_CELL_TARGET) {} $::env(SPARE_CLUSTER_COUNT)]
if {$spare_count != $::env(SPARE_CELL_COUNT)} {
    error "post_detail_place: $spare_count spare cells, the grade carries $::env(SPARE_CELL_COUNT)"
}

# Report and save the design
source [file join [file dirname [info script]] post_detail_place.tcl]
