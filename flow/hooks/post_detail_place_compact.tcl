# After detailed placement, area-reduced derivative

# Put the clock multiplexers of clk_core and clk_cfg beside their pins
# The placer drew them 500 um down the control channel towards their
# registers, so the pin drove 93 fF of wire and clk_core reached the trunk
# 0.5 ns later than in the 90 MHz grade (run compact_cts_02). Each goes
# 15 um below its pin, and a legalisation clears the cells it lands on.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set core [$block getCoreArea]
foreach {port mux_name} {clk_core u_clock_mux_core.u_cell clk_cfg u_clock_mux_cfg.u_cell} {
    set bterm [$block findBTerm $port]
    set mux [$block findInst $mux_name]
    if {$bterm eq "NULL" || $mux eq "NULL"} {
        error "post_detail_place: no port $port or no cell $mux_name"
    }
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    set x [expr {[$core xMin] + round(double($pin_x - [$core xMin]) / $site_width) * $site_width}]
    set y [expr {[$core yMin] + (($pin_y - 15 * $dbu - [$core yMin]) / $row_height) * $row_height}]
    $mux setLocation $x $y
    puts [format "post_detail_place: %s at (%.2f, %.2f) um, below %s" $mux_name \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $port]
}
detailed_placement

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
