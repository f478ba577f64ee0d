# After tap insertion

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set halo [expr {round($::env(MACRO_HALO_UM) * $dbu)}]

# Place each macro's capture cells under their pins
# Read data leave dout1 after the falling edge and the pins drive little, so
# every bit is captured beside its pin, in the outer channel. Global placement
# pulls these registers towards their loads in the centre band, hundreds of
# microns away, so they are placed here and held fixed through global
# placement. Their names go to capture_cells.txt, and the hook after global
# placement frees them for sizing and legalization.
#
# The cells are found from the pins: repeaters, then a flip-flop behind at
# most two gates (the enable mux of a held register). The read-edge clock gate
# and the scan tie cells of those flip-flops join them.
proc is_flop {inst} {
    return [regexp {^sky130_fd_sc_hd__s?e?df} [[$inst getMaster] getName]]
}
proc is_repeater {inst} {
    return [regexp {^sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv)_[0-9]+$} [[$inst getMaster] getName]]
}
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}
proc pin_x {iterm} {
    lassign [$iterm getAvgXY] found x y
    return $x
}

# Walk from a read data pin to its capture flip-flop, noting each cell's pin
proc capture_cells {net x depth gates} {
    set cells {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || $depth > 6} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        if {[is_flop $inst]} {
            if {[[$iterm getMTerm] getName] eq "D"} {
                lappend cells [list $inst $x]
            }
            continue
        }
        set output [output_net $inst]
        if {$output eq "NULL"} {
            continue
        }
        if {[is_repeater $inst]} {
            set found [capture_cells $output $x [expr {$depth + 1}] $gates]
        } elseif {$gates < 2} {
            set found [capture_cells $output $x [expr {$depth + 1}] [expr {$gates + 1}]]
        } else {
            set found {}
        }
        if {[llength $found] > 0} {
            lappend cells [list $inst $x] {*}$found
        }
    }
    return $cells
}

# Find the free sites of the rows in a box, and put a cell in the nearest
proc free_rows {block box} {
    lassign $box box_lx box_ly box_ux box_uy
    set rows {}
    foreach row [$block getRows] {
        set bounds [$row getBBox]
        if {[$bounds yMin] >= $box_ly && [$bounds yMax] <= $box_uy
                && [$bounds xMax] > $box_lx && [$bounds xMin] < $box_ux} {
            lappend rows [list $row [expr {max([$bounds xMin], $box_lx)}] \
                [expr {min([$bounds xMax], $box_ux)}] [$bounds yMin] {}]
        }
    }
    set filled {}
    foreach entry $rows {
        lassign $entry row lx ux y spans
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
                continue
            }
            set bounds [$inst getBBox]
            if {[$bounds yMin] < $y + 1 && [$bounds yMax] > $y + 1 && [$bounds xMax] > $lx && [$bounds xMin] < $ux} {
                lappend spans [list [$bounds xMin] [$bounds xMax]]
            }
        }
        lappend filled [list $row $lx $ux $y $spans]
    }
    return $filled
}
proc place_near {rows_name inst x site_width} {
    upvar $rows_name rows
    set width [[$inst getMaster] getWidth]

    # Keep a free site each side of a tie cell, as detailed placement pads them
    set pad 0
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
        set pad $site_width
    }
    set best ""
    set index 0
    foreach entry $rows {
        lassign $entry row lx ux y spans
        set origin [lindex [$row getOrigin] 0]
        set start [expr {$origin + round(double($x - $width / 2 - $origin) / $site_width) * $site_width}]
        set found ""
        for {set step 0} {$step < 1000 && $found eq ""} {incr step} {
            foreach candidate [list [expr {$start - $step * $site_width}] [expr {$start + $step * $site_width}]] {
                if {$candidate - $pad < $lx || $candidate + $width + $pad > $ux} {
                    continue
                }
                set free 1
                foreach span $spans {
                    if {$candidate - $pad < [lindex $span 1] && $candidate + $width + $pad > [lindex $span 0]} {
                        set free 0
                        break
                    }
                }
                if {$free} {
                    set found $candidate
                    break
                }
            }
        }
        if {$found ne ""} {
            set cost [expr {abs($found + $width / 2 - $x)}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $index $found]
            }
        }
        incr index
    }
    if {$best eq ""} {
        error "post_tapcell: no free site for [$inst getName]"
    }
    lassign $best cost index left
    lassign [lindex $rows $index] row lx ux y spans
    $inst setOrient [$row getOrient]
    $inst setLocation $left $y
    $inst setPlacementStatus FIRM
    lappend spans [list [expr {$left - $pad}] [expr {$left + $width + $pad}]]
    lset rows $index [list $row $lx $ux $y $spans]
    return [expr {abs($left + $width / 2 - $x)}]
}

set capture_list [open [file join $::env(RESULTS_DIR) capture_cells.txt] w]
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }

    # Find the capture cells and the pin each one serves
    set cells [dict create]
    set pin_xs {}
    foreach iterm [$macro getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[string match dout1* $pin] && [$iterm getNet] ne "NULL"} {
            lappend pin_xs [pin_x $iterm]
            foreach found [capture_cells [$iterm getNet] [pin_x $iterm] 0 0] {
                lassign $found inst x
                dict set cells $inst $x
            }
        }
    }
    set flops [lmap inst [dict keys $cells] {if {[is_flop $inst]} {set inst} else continue}]
    if {[llength $flops] != 32} {
        error "post_tapcell: [$macro getName] has [llength $flops] capture flip-flops on dout1, expected 32"
    }
    foreach flop $flops {
        set tie [[$flop findITerm SCD] getNet]
        if {$tie ne "NULL"} {
            foreach driver [$tie getITerms] {
                if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
                    dict set cells [$driver getInst] [dict get $cells $flop]
                }
            }
        }
    }
    set clock [$macro findITerm clk1]
    lappend pin_xs [pin_x $clock]
    if {[$clock getNet] ne "NULL"} {
        foreach driver [[$clock getNet] getITerms] {
            if {[$driver isOutputSignal] && [regexp {lclkp} [[[$driver getInst] getMaster] getName]]} {
                dict set cells [$driver getInst] [pin_x $clock]
            }
        }
    }

    # Take four rows along the read edge, over the span of dout1 and clk1
    set bounds [$macro getBBox]
    set core_ly [[$block getCoreArea] yMin]
    if {[$macro getOrient] eq "R0"} {
        set bottom [expr {$core_ly + int(ceil(double([$bounds yMax] + $halo - $core_ly) / $row_height)) * $row_height}]
        set box [list [expr {[tcl::mathfunc::min {*}$pin_xs] - 20 * $dbu}] $bottom \
            [expr {[tcl::mathfunc::max {*}$pin_xs] + 20 * $dbu}] [expr {$bottom + 4 * $row_height}]]
    } else {
        set top [expr {$core_ly + int(floor(double([$bounds yMin] - $halo - $core_ly) / $row_height)) * $row_height}]
        set box [list [expr {[tcl::mathfunc::min {*}$pin_xs] - 20 * $dbu}] [expr {$top - 4 * $row_height}] \
            [expr {[tcl::mathfunc::max {*}$pin_xs] + 20 * $dbu}] $top]
    }
    set rows [free_rows $block $box]

    # Place them in the order of their pins
    set worst 0
    foreach {inst x} [lsort -integer -index 1 -stride 2 $cells] {
        set worst [expr {max($worst, [place_near rows $inst $x $site_width])}]
        puts $capture_list [$inst getName]
    }
    puts [format "post_tapcell: %d capture cells of %s placed, at most %.1f um from their pins along the edge" \
        [dict size $cells] [$macro getName] [expr {double($worst) / $dbu}]]
}

close $capture_list

# Save the design as DEF
write_def [file join $::env(RESULTS_DIR) 2_3_floorplan_tapcell.def]
