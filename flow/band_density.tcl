# Tile densities of the centre band

foreach name {DENSITY_LEFS DENSITY_DEF DENSITY_OUT DENSITY_COLUMNS DENSITY_HALO_UM} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        puts "band_density: FAIL, $name is not set"
        exit 1
    }
}
foreach file [concat $::env(DENSITY_LEFS) [list $::env(DENSITY_DEF)]] {
    if {![file readable $file]} {
        puts "band_density: FAIL, cannot read $file"
        exit 1
    }
}

# Read the placed design
foreach lef $::env(DENSITY_LEFS) {
    read_lef $lef
}
read_def $::env(DENSITY_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set halo $::env(DENSITY_HALO_UM)
set columns $::env(DENSITY_COLUMNS)

# Find the band between the macro rows, less the halos
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_middle [expr {double([$core yMin] + [$core yMax]) / 2 / $dbu}]
set band_bottom -1e9
set band_top 1e9
set macro_count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    incr macro_count
    set box [$inst getBBox]
    if {[$box yMax] / double($dbu) < $core_middle} {
        set band_bottom [expr {max($band_bottom, [$box yMax] / double($dbu) + $halo)}]
    } else {
        set band_top [expr {min($band_top, [$box yMin] / double($dbu) - $halo)}]
    }
}
if {$macro_count != 8 || $band_bottom >= $band_top} {
    puts "band_density: FAIL, $macro_count macros and no band between two rows"
    exit 1
}
set band_height [expr {$band_top - $band_bottom}]
set tile_width [expr {($core_ux - $core_lx) / $columns}]

# Sum the cells whose centres lie in each tile, with and without a site of
# padding on each side; taps and fill count as cells
for {set column 0} {$column < $columns} {incr column} {
    set count($column) 0
    set area($column) 0.0
    set padded($column) 0.0
}
set band_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
    if {$y < $band_bottom || $y > $band_top} {
        continue
    }
    set column [expr {min($columns - 1, max(0, int(($x - $core_lx) / $tile_width)))}]
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    incr count($column)
    incr band_cells
    set area($column) [expr {$area($column) + $width * $height}]
    set padded($column) [expr {$padded($column) + ($width + 2 * $site_width) * $height}]
}

# Write the table
set out [open $::env(DENSITY_OUT) w]
puts $out "column\tx_from_um\tx_to_um\tcells\tcell_area_um2\tdensity_pct\tpadded_density_pct"
puts [format "band_density: band %.2f to %.2f um (%.2f um), %d columns of %.2f um, %d cells" \
    $band_bottom $band_top $band_height $columns $tile_width $band_cells]
set third [expr {int(ceil($columns / 3.0))}]
set west_area 0.0
set west_padded 0.0
for {set column 0} {$column < $columns} {incr column} {
    set x0 [expr {$core_lx + $column * $tile_width}]
    set tile_area [expr {$tile_width * $band_height}]
    set density [expr {100.0 * $area($column) / $tile_area}]
    set padded_density [expr {100.0 * $padded($column) / $tile_area}]
    puts $out [format "%d\t%.1f\t%.1f\t%d\t%.0f\t%.1f\t%.1f" $column $x0 [expr {$x0 + $tile_width}] \
        $count($column) $area($column) $density $padded_density]
    puts [format "band_density: column %d, x %7.1f to %7.1f um: %6d cells, %8.0f um2, %5.1f %%, %5.1f %% padded%s" \
        $column $x0 [expr {$x0 + $tile_width}] $count($column) $area($column) $density $padded_density \
        [expr {$column < $third ? ", west third" : ""}]]
    if {$column < $third} {
        set west_area [expr {$west_area + $area($column)}]
        set west_padded [expr {$west_padded + $padded($column)}]
    }
}
set west_tile_area [expr {$third * $tile_width * $band_height}]
puts $out [format "west\t%.1f\t%.1f\t-\t%.0f\t%.1f\t%.1f" $core_lx [expr {$core_lx + $third * $tile_width}] \
    $west_area [expr {100.0 * $west_area / $west_tile_area}] [expr {100.0 * $west_padded / $west_tile_area}]]
puts [format "band_density: west third, columns 0 to %d: %.1f %%, %.1f %% padded" [expr {$third - 1}] \
    [expr {100.0 * $west_area / $west_tile_area}] [expr {100.0 * $west_padded / $west_tile_area}]]
close $out
puts "band_density: wrote $::env(DENSITY_OUT)"
