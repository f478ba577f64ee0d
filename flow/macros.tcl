# Macro rows

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set halo $::env(MACRO_HALO_UM)
set channel $::env(MACRO_CHANNEL_UM)
set row_end $::env(MACRO_ROW_END_UM)
set outer $::env(MACRO_OUTER_CHANNEL_UM)
set control $::env(CONTROL_CHANNEL_UM)

proc find_macro {block pattern master_name} {
    set found {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && [$master getName] eq $master_name
            && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macros: [llength $found] instances of $master_name match $pattern, expected 1"
    }
    return [lindex $found 0]
}

proc on_grid {value origin pitch} {
    return [expr {$origin + round(($value - $origin) / $pitch) * $pitch}]
}

# Move a macro by whole rows so that its top edge lies about 0.8 um above a
# multiple of 6.9 um. SRAMs placed so routed, where 2.5 and 3.6 um overflowed.
# The smallest move that lands within 0.6 um of 0.8 is taken, inside the
# given bounds, which keep the outer channel near its planned width.
proc routable_y {y height lowest highest row_height} {
    for {set step 0} {$step <= 10} {incr step} {
        foreach candidate [list [expr {$y - $step * $row_height}] [expr {$y + $step * $row_height}]] {
            if {$candidate < $lowest - 1e-6 || $candidate > $highest + 1e-6} {
                continue
            }
            set residue [expr {fmod($candidate + $height, 6.9)}]
            if {abs($residue - 0.8) <= 0.6} {
                return $candidate
            }
        }
    }
    error [format "macros: no row near y %.2f puts the top edge near the 6.9 um grid" $y]
}

# Find the macros by master and name
# MACRO_ROWS, set only by the six-macro derivative, names the macros of the
# south and north rows, west to east; the others stay as planned.
set plan {
    F1  *u_fft64*u_f1*u_macro*  sky130_sram_2kbyte_1rw1r_32x512_8
    F2  *u_fft64*u_f2*u_macro*  sky130_sram_1kbyte_1rw1r_32x256_8
    F3  *u_fft64*u_f3*u_macro*  sky130_sram_1kbyte_1rw1r_32x256_8
    F4  *u_fft64*u_f4*u_macro*  sky130_sram_1kbyte_1rw1r_32x256_8
    AE0 *u_accum*u_ae0*u_macro* sky130_sram_2kbyte_1rw1r_32x512_8
    AO0 *u_accum*u_ao0*u_macro* sky130_sram_2kbyte_1rw1r_32x512_8
    AE1 *u_accum*u_ae1*u_macro* sky130_sram_2kbyte_1rw1r_32x512_8
    AO1 *u_accum*u_ao1*u_macro* sky130_sram_2kbyte_1rw1r_32x512_8
}
set south {F1 F3 AO0 AO1}
set north {F2 F4 AE0 AE1}
if {[info exists ::env(MACRO_ROWS)] && $::env(MACRO_ROWS) ne ""} {
    lassign [split $::env(MACRO_ROWS) /] south north
    set south [string trim $south]
    set north [string trim $north]
    set plan [concat {*}[lmap {label pattern master_name} $plan {
        expr {$label in [concat $south $north] ? [list $label $pattern $master_name] : [list]}
    }]]
}
set macro [dict create]
set width [dict create]
set height [dict create]
foreach {label pattern master_name} $plan {
    set inst [find_macro $block $pattern $master_name]
    dict set macro $label $inst
    dict set width $label [expr {double([[$inst getMaster] getWidth]) / $dbu}]
    dict set height $label [expr {double([[$inst getMaster] getHeight]) / $dbu}]
}

if {[info exists ::env(MACRO_ROWS)] && $::env(MACRO_ROWS) ne ""} {
    # Lay out both rows from their ends
    # In the six-macro derivative the first macro of each row stands at the west
    # end and the rest flush east, AO0 under AE0. The freed slot between them
    # holds the flip-flop memories, and the control channel lies at its east end,
    # west of AE0.
    proc end_rows_x {labels width core_lx core_ux row_end channel site_width} {
        set position [dict create]
        set first [lindex $labels 0]
        dict set position $first [on_grid [expr {$core_lx + $row_end}] $core_lx $site_width]
        set x [expr {$core_ux - $row_end}]
        foreach label [lreverse [lrange $labels 1 end]] {
            set x [expr {$x - [dict get $width $label]}]
            dict set position $label [on_grid $x $core_lx $site_width]
            set x [expr {$x - $channel}]
        }
        return $position
    }
    set position [dict create]
    set south_x [end_rows_x $south $width $core_lx $core_ux $row_end $channel $site_width]
    set north_x [end_rows_x $north $width $core_lx $core_ux $row_end $channel $site_width]
    set south_slot [expr {[dict get $south_x [lindex $south 1]] - [dict get $south_x [lindex $south 0]] \
        - [dict get $width [lindex $south 0]] - 2 * $channel}]
    set north_slot [expr {[dict get $north_x [lindex $north 1]] - [dict get $north_x [lindex $north 0]] \
        - [dict get $width [lindex $north 0]] - $channel - $control}]
    if {$south_slot < 4 * $channel || $north_slot < 4 * $channel} {
        error [format "macros: the memory slots are %.1f um (south) and %.1f um (north), too narrow" $south_slot $north_slot]
    }
    puts [format "macros: memory slots %.1f um wide in the south row and %.1f um in the north row" $south_slot $north_slot]
    foreach label $south {
        set y [expr {$core_ly + ceil($outer / $row_height) * $row_height}]
        set y [routable_y $y [dict get $height $label] [expr {$core_ly + $outer - 5}] \
            [expr {$core_ly + $outer + 20}] $row_height]
        dict set position $label [list [dict get $south_x $label] $y MX]
    }
    foreach label $north {
        set y [expr {$core_uy - $outer - [dict get $height $label]}]
        set y [expr {$core_ly + floor(($y - $core_ly) / $row_height) * $row_height}]
        set highest [expr {$core_uy - $outer + 5 - [dict get $height $label]}]
        set y [routable_y $y [dict get $height $label] [expr {$highest - 25}] $highest $row_height]
        dict set position $label [list [dict get $north_x $label] $y R0]
    }
} else {
    # Lay out the south row, write edges facing north
    # The row is centred, with the spare width shared by its two ends.
    set south_width [expr {$channel * ([llength $south] - 1)}]
    foreach label $south {
        set south_width [expr {$south_width + [dict get $width $label]}]
    }
    set x [expr {$core_lx + ($core_ux - $core_lx - $south_width) / 2.0}]
    if {$x - $core_lx < $row_end} {
        error [format "macros: the south row needs %.1f um, the core is %.1f um wide" \
            [expr {$south_width + 2 * $row_end}] [expr {$core_ux - $core_lx}]]
    }
    set position [dict create]
    foreach label $south {
        set y [expr {$core_ly + ceil($outer / $row_height) * $row_height}]
        set y [routable_y $y [dict get $height $label] [expr {$core_ly + $outer - 5}] \
            [expr {$core_ly + $outer + 20}] $row_height]
        dict set position $label [list [on_grid $x $core_lx $site_width] $y MX]
        set x [expr {$x + [dict get $width $label] + $channel}]
    }

    # Lay out the north row, write edges facing south
    # AE0 and AE1 sit as far west as the core allows, so that the control channel
    # west of AE0 comes as near the core centre as it can.
    set centre [expr {($core_lx + $core_ux) / 2.0}]
    set east_limit [expr {$core_ux - $row_end - [dict get $width AE1] - $channel - [dict get $width AE0]}]
    set ae0_x [expr {min($centre + $control / 2.0, $east_limit)}]
    set f4_x [expr {$ae0_x - $control - [dict get $width F4]}]
    set f2_x [expr {$f4_x - $channel - [dict get $width F2]}]
    if {$f2_x - $core_lx < $row_end} {
        error [format "macros: the north row does not fit, F2 would start %.1f um from the core edge" \
            [expr {$f2_x - $core_lx}]]
    }
    set north_x [dict create F2 $f2_x F4 $f4_x AE0 $ae0_x \
        AE1 [expr {$ae0_x + [dict get $width AE0] + $channel}]]
    foreach label {F2 F4 AE0 AE1} {
        set y [expr {$core_uy - $outer - [dict get $height $label]}]
        set y [expr {$core_ly + floor(($y - $core_ly) / $row_height) * $row_height}]
        set highest [expr {$core_uy - $outer + 5 - [dict get $height $label]}]
        set y [routable_y $y [dict get $height $label] [expr {$highest - 25}] $highest $row_height]
        dict set position $label [list [on_grid [dict get $north_x $label] $core_lx $site_width] $y R0]
    }
}

# Place and fix the macros
dict for {label place} $position {
    lassign $place x y orient
    set inst [dict get $macro $label]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macros: %-4s %-28s %s at (%.2f, %.2f), top edge %.2f" $label [$inst getName] $orient \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box yMax]) / $dbu}]]
}

# Keep cells out of a halo round each macro
proc box_of {inst dbu} {
    set box [$inst getBBox]
    return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
proc blockage {block dbu lx ly ux uy soft} {
    set blockage [odb::dbBlockage_create $block [expr {round($lx * $dbu)}] [expr {round($ly * $dbu)}] \
        [expr {round($ux * $dbu)}] [expr {round($uy * $dbu)}]]
    if {$soft} {
        $blockage setSoft
    }
}
dict for {label inst} $macro {
    lassign [box_of $inst $dbu] lx ly ux uy
    blockage $block $dbu [expr {$lx - $halo}] [expr {$ly - $halo}] [expr {$ux + $halo}] [expr {$uy + $halo}] 0
}

# Soft-block the channels beside each macro
# Global placement fills the channels between macros, and global routing then
# overflows at their mouths. Soft blockages keep the placer out but let the
# repair steps put buffers there. A row end wider than two channels is open
# ground for logic and stays free.
foreach row [list $south $north] {
    set left_edge $core_lx
    set left_label ""
    foreach label [concat $row [list ""]] {
        if {$label ne ""} {
            lassign [box_of [dict get $macro $label] $dbu] lx ly ux uy
            set right_edge [expr {$lx - $halo}]
        } else {
            set right_edge $core_ux
        }
        set spans {}
        foreach neighbour [list $left_label $label] {
            if {$neighbour ne ""} {
                lappend spans [lrange [box_of [dict get $macro $neighbour] $dbu] 1 end]
            }
        }
        set bottom [tcl::mathfunc::max {*}[lmap span $spans {lindex $span 0}]]
        set top [tcl::mathfunc::min {*}[lmap span $spans {lindex $span 2}]]
        set memory_slot [expr {[info exists ::env(MACRO_ROWS)] && $::env(MACRO_ROWS) ne ""
            && $right_edge - $left_edge > 2 * $channel}]
        if {([llength $spans] == 2 && !$memory_slot) || $right_edge - $left_edge <= 2 * $channel} {
            blockage $block $dbu $left_edge $bottom $right_edge $top 1
        }
        if {$label ne ""} {
            set left_edge [expr {$ux + $halo}]
            set left_label $label
        }
    }
}

# Soft-block the mouth of each channel on the band side
# Only the area-reduced derivative sets MACRO_CHANNEL_MOUTH_UM. Its band is
# lower, and global routing overflowed by a track or two where the channel
# buses turn into the band beside a macro corner, with placed cells packed
# up to the halo. The blockage spans the channel and both halos and reaches
# the given depth into the band. The control channel stays open.
if {[info exists ::env(MACRO_CHANNEL_MOUTH_UM)] && $::env(MACRO_CHANNEL_MOUTH_UM) > 0} {
    set mouth $::env(MACRO_CHANNEL_MOUTH_UM)
    set mouths 0
    foreach {row side} [list $south band_above $north band_below] {
        for {set index 1} {$index < [llength $row]} {incr index} {
            lassign [box_of [dict get $macro [lindex $row [expr {$index - 1}]]] $dbu] left_lx left_ly left_ux left_uy
            lassign [box_of [dict get $macro [lindex $row $index]] $dbu] right_lx right_ly right_ux right_uy
            set lx $left_ux
            set ux $right_lx
            if {$ux - $lx > $channel + 1} {
                continue
            }
            if {$side eq "band_above"} {
                set ly [expr {min($left_uy, $right_uy)}]
                set uy [expr {max($left_uy, $right_uy) + $halo + $mouth}]
            } else {
                set ly [expr {min($left_ly, $right_ly) - $halo - $mouth}]
                set uy [expr {max($left_ly, $right_ly)}]
            }
            blockage $block $dbu $lx $ly $ux $uy 1
            incr mouths
        }
    }
    puts [format "macros: %d channel mouths soft-blocked %.1f um into the band" $mouths $mouth]
}

# Soft-block the control channel of the six-macro derivative
# With no macro west of it, the F3 memory spread from its slot into the
# channel, about 600 of its cells up to the north edge, and global routing
# overflowed by 207 where the AXI4-Lite bus and AE0's read data come down the
# channel (run sixmacro_trial_01). The channel is kept for them from AE0's
# halo to the core's north edge.
if {[info exists ::env(MACRO_ROWS)] && $::env(MACRO_ROWS) ne ""} {
    lassign [box_of [dict get $macro [lindex $north 1]] $dbu] lx ly ux uy
    blockage $block $dbu [expr {$lx - $halo - $control}] [expr {$ly - $halo}] [expr {$lx - $halo}] $core_uy 1
    puts [format "macros: control channel soft-blocked from x %.1f to %.1f um, y %.1f um up" \
        [expr {$lx - $halo - $control}] [expr {$lx - $halo}] [expr {$ly - $halo}]]
}
