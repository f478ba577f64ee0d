# Before global placement, area-reduced derivative

# Put every signal pin on release 1.2's side, in release 1.2's order
# The derivative keeps release 1.2's pin table: each pin on the same side and
# layer, with the same shape, and the same spacing to its neighbours. Its
# edges are shorter, so each side's row of pins moves as one:
#   west and east: the row's middle goes to the middle of the centre band
#     between the macro rows, and its x to the new edge;
#   north: the row's middle goes to the middle of the control channel
#     between F4 and AE0, and its y to the new top edge.
# Each move is a whole number of routing tracks of the pins' layer, so every
# pin stays on its track. A row longer than its stretch of edge stops the run.
# This runs ahead of global placement because the database of the pin
# placement step is written before its own closing hook runs.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(MACRO_HALO_UM) * $dbu)}]

proc macro_box {block pattern} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            set box [$inst getBBox]
            return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    error "pre_global_place: no macro matches $pattern"
}

# Read the table
set table_die {}
set pins {}
set stream [open $::env(PIN_TABLE)]
while {[gets $stream line] >= 0} {
    if {[string match "#*" $line]} {
        continue
    }
    set fields [split $line \t]
    if {[lindex $fields 0] eq "diearea"} {
        set table_die [lindex $fields 1]
        continue
    }
    if {[lindex $fields 0] in {design units name}} {
        continue
    }
    lassign $fields name net direction use port layer_name x1 y1 x2 y2 x y x_um y_um orientation status
    if {$use in {POWER GROUND}} {
        continue
    }
    if {$orientation ne "N" || $status ne "PLACED"} {
        error "pre_global_place: pin $name is $orientation $status in the table, not N PLACED"
    }
    lappend pins [list $name $layer_name $x1 $y1 $x2 $y2 $x $y]
}
close $stream
if {[llength $table_die] != 4} {
    error "pre_global_place: $::env(PIN_TABLE) gives no die area"
}
lassign $table_die table_lx table_ly table_ux table_uy

# Sort the pins by side
set sides [dict create west {} east {} north {}]
foreach pin $pins {
    lassign $pin name layer_name x1 y1 x2 y2 x y
    if {$x <= $table_lx + 1000} {
        dict lappend sides west $pin
    } elseif {$x >= $table_ux - 1000} {
        dict lappend sides east $pin
    } elseif {$y >= $table_uy - 1000} {
        dict lappend sides north $pin
    } else {
        error "pre_global_place: pin $name at $x $y lies on no west, east or north edge of the table's die"
    }
}

# Find the centre band and the control channel of this floorplan
# The six-macro derivative has no F3 or F4, and its control channel is the
# CONTROL_CHANNEL_UM west of AE0 and its halo.
proc has_macro {block pattern} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}
set die [$block getDieArea]
set band_bottom -1000000000
foreach pattern {*u_f1*u_macro* *u_f3*u_macro* *u_ao0*u_macro* *u_ao1*u_macro*} {
    if {[has_macro $block $pattern]} {
        set band_bottom [expr {max($band_bottom, [lindex [macro_box $block $pattern] 3] + $halo)}]
    }
}
set band_top 1000000000
foreach pattern {*u_f2*u_macro* *u_f4*u_macro* *u_ae0*u_macro* *u_ae1*u_macro*} {
    if {[has_macro $block $pattern]} {
        set band_top [expr {min($band_top, [lindex [macro_box $block $pattern] 1] - $halo)}]
    }
}
set channel_ux [expr {[lindex [macro_box $block *u_ae0*u_macro*] 0] - $halo}]
if {[has_macro $block *u_f4*u_macro*]} {
    set channel_lx [expr {[lindex [macro_box $block *u_f4*u_macro*] 2] + $halo}]
} else {
    set channel_lx [expr {$channel_ux - round($::env(CONTROL_CHANNEL_UM) * $dbu)}]
}

# Track pitch and offset of a layer in the pins' direction
proc track_grid {block layer_name horizontal} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        error "pre_global_place: no track grid on $layer_name"
    }
    if {$horizontal} {
        set pattern [$grid getGridPatternY 0]
    } else {
        set pattern [$grid getGridPatternX 0]
    }
    lassign $pattern origin count step
    return [list $origin $step]
}

# Move by a whole number of tracks
proc track_move {wanted step} {
    return [expr {round(double($wanted) / $step) * $step}]
}

# Move each side's row
set placed {}
dict for {side members} $sides {
    if {[llength $members] == 0} {
        error "pre_global_place: no pin on the $side side in the table"
    }
    set layers [lsort -unique [lmap pin $members {lindex $pin 1}]]
    if {[llength $layers] != 1} {
        error "pre_global_place: the $side side has pins on $layers, expected one layer"
    }
    set horizontal [expr {$side in {west east}}]
    lassign [track_grid $block [lindex $layers 0] $horizontal] origin step
    if {$horizontal} {
        set along [lmap pin $members {lindex $pin 7}]
        set low $band_bottom
        set high $band_top
        set dx [expr {$side eq "west" ? [$die xMin] - $table_lx : [$die xMax] - $table_ux}]
    } else {
        set along [lmap pin $members {lindex $pin 6}]
        set low $channel_lx
        set high $channel_ux
        set dy [expr {[$die yMax] - $table_uy}]
    }
    set first [tcl::mathfunc::min {*}$along]
    set last [tcl::mathfunc::max {*}$along]
    if {$last - $first > $high - $low} {
        error [format "pre_global_place: the %s row of pins spans %.2f um, its stretch of edge %.2f um" \
            $side [expr {double($last - $first) / $dbu}] [expr {double($high - $low) / $dbu}]]
    }
    if {$horizontal} {
        set shift [track_move [expr {($low + $high) / 2 - ($first + $last) / 2}] $step]
    } else {
        set shift [track_move [expr {($low + $high) / 2 - ($first + $last) / 2}] $step]
        set dx 0
        set dy [track_move $dy 1]
    }
    foreach pin $members {
        lassign $pin name layer_name x1 y1 x2 y2 x y
        if {$horizontal} {
            lappend placed [list $name $layer_name $x1 $y1 $x2 $y2 [expr {$x + $dx}] [expr {$y + $shift}]]
        } else {
            lappend placed [list $name $layer_name $x1 $y1 $x2 $y2 [expr {$x + $shift}] [expr {$y + $dy}]]
        }
    }
    puts [format "pre_global_place: %d pins on the %s side on %s, moved %.2f um along it, within %.2f to %.2f um" \
        [llength $members] $side [lindex $layers 0] [expr {double($shift) / $dbu}] \
        [expr {double($first + $shift) / $dbu}] [expr {double($last + $shift) / $dbu}]]
}

# Set the pins
set moved 0
foreach pin $placed {
    lassign $pin name layer_name x1 y1 x2 y2 x y
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "pre_global_place: the design has no pin $name"
    }
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
        error "pre_global_place: no layer $layer_name for pin $name"
    }
    if {$x + $x1 < [$die xMin] || $x + $x2 > [$die xMax] || $y + $y1 < [$die yMin] || $y + $y2 > [$die yMax]} {
        error "pre_global_place: pin $name at $x $y leaves the die"
    }
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
    $bpin setPlacementStatus PLACED
    incr moved
}

# Stop unless every signal pin was set
set signals 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signals
    }
}
if {$moved != $signals} {
    error "pre_global_place: $moved pins set from $::env(PIN_TABLE), the design has $signals"
}
puts "pre_global_place: $moved pins placed in release 1.2's order along each side"
