# Core outline from the netlist

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the row site
set site NULL
foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
        break
    }
}
if {$site eq "NULL"} {
    error "floorplan: site $::env(PLACE_SITE) not found"
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Sum cell and macro areas
# Each flip-flop counts at the area of its scan twin, which replaces it after
# the floorplan, so that the outline holds the scan netlist.
set cell_area 0.0
set macro_area 0.0
set cell_count 0
set flop_count 0
set macro_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        incr macro_count
        continue
    }
    set name [$master getName]
    if {[regsub {^sky130_fd_sc_hd__(e?df)} $name {sky130_fd_sc_hd__s\1} twin_name]} {
        set twin [$db findMaster $twin_name]
        if {$twin eq "NULL"} {
            error "floorplan: flip-flop $name has no scan twin $twin_name"
        }
        set master $twin
        incr flop_count
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cell_count
}
set macros_planned [expr {[info exists ::env(MACRO_COUNT)] ? $::env(MACRO_COUNT) : 8}]
if {$macro_count != $macros_planned} {
    error "floorplan: expected $macros_planned macros, found $macro_count"
}

# Size the core
set util_target [expr {$::env(CORE_UTIL_PERCENT) / 100.0}]
set ratio $::env(CORE_WIDTH_OVER_HEIGHT)
if {[info exists ::env(CORE_SIZE_UM)] && [llength $::env(CORE_SIZE_UM)] == 2} {
    lassign $::env(CORE_SIZE_UM) width height
    set basis "fixed by CORE_SIZE_UM"
} else {
    set core_area [expr {($cell_area + $macro_area) / $util_target}]
    set width [expr {sqrt($core_area * $ratio)}]
    set height [expr {$width / $ratio}]
    set basis "derived from the netlist"
}

# Snap the core to the site and row grid
set sites [expr {round($width / $site_width)}]
set rows [expr {round($height / $row_height)}]
set width [expr {$sites * $site_width}]
set height [expr {$rows * $row_height}]

# Keep a margin for the pins, on the same grid
set margin_x [expr {ceil($::env(CORE_MARGIN_UM) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN_UM) / $row_height) * $row_height}]
set die_width [expr {$width + 2 * $margin_x}]
set die_height [expr {$height + 2 * $margin_y}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
    [expr {$margin_x + $width}] [expr {$margin_y + $height}]]

# Write the outline report
set util [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]
set report [open [file join $::env(REPORTS_DIR) 2_1_outline.rpt] w]
puts $report "Outline of $::env(DESIGN_NAME), $basis"
puts $report [format "%-34s %12d" "standard cells" $cell_count]
puts $report [format "%-34s %12d" "flip-flops, at scan area" $flop_count]
puts $report [format "%-34s %12.1f um2" "standard-cell area, scan netlist" $cell_area]
puts $report [format "%-34s %12d" "macros" $macro_count]
puts $report [format "%-34s %12.1f um2" "macro area" $macro_area]
puts $report [format "%-34s %12.1f %%" "target utilization" [expr {100.0 * $util_target}]]
puts $report [format "%-34s %12.3f" "target width over height" $ratio]
puts $report [format "%-34s %12.2f x %.2f um (%d sites, %d rows)" "core" $width $height $sites $rows]
puts $report [format "%-34s %12.3f" "core width over height" [expr {$width / $height}]]
puts $report [format "%-34s %12.2f %%" "utilization on the snapped core" $util]
puts $report [format "%-34s %12.2f x %.2f um" "die-to-core margin (x, y)" $margin_x $margin_y]
puts $report [format "%-34s %12.2f x %.2f um" "die" $die_width $die_height]
close $report

puts "floorplan: core $width x $height um, die $die_width x $die_height um, utilization [format %.2f $util] %"
