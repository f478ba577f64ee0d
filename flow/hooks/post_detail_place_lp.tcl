# After detailed placement, low-power revision

# Put the clock multiplexers of clk_core and clk_cfg beside their pins
# In the derivative the placer drew them 500 um down the control channel, and
# clk_core's pin then drove 93 fF of wire (run compact_cts_02). Each goes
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

# Add the spare clusters and fix them where the list puts them
source $::env(SPARES_TCL)
set spare_count [place_spare_cells [file join $::env(RESULTS_DIR) spare_cells.tsv] $::env(SPARE_CELL_TARGET) {} $::env(SPARE_CLUSTER_COUNT)]
if {$spare_count != $::env(SPARE_CELL_COUNT)} {
    error "post_detail_place: $spare_count spare cells, the revision carries $::env(SPARE_CELL_COUNT)"
}
set fixed 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
        incr fixed
    }
}
if {$fixed != $spare_count} {
    error "post_detail_place: fixed $fixed spare cells, placed $spare_count"
}
puts "post_detail_place: $fixed spare cells fixed in place"

# Report how far each gated word spreads
# The span is the half perimeter of the box round a word's clock pins and its
# gate's output.
set spans {}
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
        continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
        continue
    }
    set xs {}
    set ys {}
    set macro_pins 0
    foreach iterm [$gated getITerms] {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
        incr macro_pins [[[$iterm getInst] getMaster] isBlock]
    }
    if {$macro_pins > 0 || [llength $xs] - 1 > $::env(WORD_CLUSTER_MAX_FLOPS)} {
        continue
    }
    lappend spans [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
}
set spans [lsort -real $spans]
puts [format "post_detail_place: %d gated nets, half perimeter median %.1f um, largest %.1f um" \
    [llength $spans] [lindex $spans [expr {[llength $spans] / 2}]] [lindex $spans end]]

# Report and save the design
source [file join [file dirname [info script]] post_detail_place.tcl]
