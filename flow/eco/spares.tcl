# Spare cells

# Gates of one cluster, as kind, master and count
# Inverters and two-input gates take drive 2, since a fix may hang a longer
# wire on them. The flip-flops are the two scan kinds that the design uses.
set ::spare_template {
    inv    sky130_fd_sc_hd__inv_2     2
    nand2  sky130_fd_sc_hd__nand2_2   2
    nor2   sky130_fd_sc_hd__nor2_2    2
    a21oi  sky130_fd_sc_hd__a21oi_1   1
    o21ai  sky130_fd_sc_hd__o21ai_1   1
    a22oi  sky130_fd_sc_hd__a22oi_1   1
    mux2   sky130_fd_sc_hd__mux2_1    1
    sdfxtp sky130_fd_sc_hd__sdfxtp_1  1
    sdfrtp sky130_fd_sc_hd__sdfrtp_1  1
}
set ::spare_tie sky130_fd_sc_hd__conb_1

# Units by instance prefix, and the port registers
set ::spare_units {
    u_pfb pfb u_fft16 fft16 u_fft64 fft64 u_power power_detect u_doppler doppler
    u_accum accum u_dump dump u_rd_fifo rd_fifo u_cfg_regs cfg_regs
}
set ::spare_ports {
    readout {^u_rd_fifo\.rd_(data|last|valid|abort)}
    AXI     {^u_cfg_regs\.axil_}
}

# Tiles that share out the clusters, and the search for free space
set ::spare_tiles {8 5}
set ::spare_bin_sites 12
set ::spare_window {5 10}
set ::spare_search_um 70

# Leave two free sites beside each spare, as the flow's padding of one site
# on each side leaves between its cells
set ::spare_gap_sites 2

proc spare_um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Standard cells of the logic: neither fill, tap, decap, diode nor macro
proc spare_is_logic {inst} {
    set master [$inst getMaster]
    return [expr {[$master getType] eq "CORE"
        && ![regexp {__(fill|tap|decap|diode)} [$master getName]]}]
}

proc spare_is_flop {inst} {
    return [regexp {__s?df} [[$inst getMaster] getName]]
}

# Centre of the densest spot of a set of points {x y}: the 50 um square with
# its eight neighbours that holds the most, averaged over those
proc spare_densest {points} {
    set step 50.0
    array set count {}
    foreach point $points {
        lassign $point x y
        set key "[expr {int($x / $step)}],[expr {int($y / $step)}]"
        incr count($key)
    }
    set best ""
    foreach key [array names count] {
        lassign [split $key ,] i j
        set total 0
        foreach di {-1 0 1} {
            foreach dj {-1 0 1} {
                set near "[expr {$i + $di}],[expr {$j + $dj}]"
                if {[info exists count($near)]} {
                    incr total $count($near)
                }
            }
        }
        if {$best eq "" || $total > [lindex $best 0]} {
            set best [list $total $i $j]
        }
    }
    lassign $best total i j
    set sum_x 0.0
    set sum_y 0.0
    set n 0
    foreach point $points {
        lassign $point x y
        if {abs(int($x / $step) - $i) <= 1 && abs(int($y / $step) - $j) <= 1} {
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr n
        }
    }
    return [list [expr {$sum_x / $n}] [expr {$sum_y / $n}]]
}

# Add spare clusters to a placed design whose fill cells are removed
#
# list_file: the spare list to write (TSV)
# cell_target: spare cells wanted in all, tie cells included
# movable: instances that may move with the spares, such as a patch's new cells
# cluster_count: clusters wanted in all, anchors included; empty leaves the
# count to the target and the anchors
proc place_spare_cells {list_file {cell_target 380} {movable {}} {cluster_count {}}} {
    set start [clock milliseconds]
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_lx [$core xMin]
    set core_ly [$core yMin]
    set row [lindex [$block getRows] 0]
    set site_width [[$row getSite] getWidth]
    set row_height [[$row getSite] getHeight]
    set bin_width [expr {$site_width * $::spare_bin_sites}]

    # Refuse a design with fill cells or spares in it
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            error "spares: fill cells are still placed ([$inst getName]), run remove_fillers first"
        }
        if {[string match spare_* [$inst getName]]} {
            error "spares: the design already holds spare cells ([$inst getName])"
        }
    }
    foreach name $movable {
        if {[$block findInst $name] eq "NULL"} {
            error "spares: movable instance $name is not in the design"
        }
    }

    # Count the free sites per bin of 12 sites in each row
    array set free {}
    array set blocked {}
    array set row_orient {}
    array set row_spans {}
    foreach row [$block getRows] {
        lassign [$row getOrigin] x y
        set r [expr {($y - $core_ly) / $row_height}]
        set end [expr {$x + [$row getSiteCount] * $site_width}]
        set row_orient($r) [$row getOrient]
        lappend row_spans($r) [list $x $end]
        for {set left $x} {$left < $end} {set left $next} {
            set c [expr {($left - $core_lx) / $bin_width}]
            set next [expr {min($end, $core_lx + ($c + 1) * $bin_width)}]
            set sites [expr {($next - $left) / $site_width}]
            if {[info exists free($r,$c)]} {
                incr free($r,$c) $sites
            } else {
                set free($r,$c) $sites
            }
        }
    }
    array set occupied {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        set first_row [expr {([$box yMin] - $core_ly) / $row_height}]
        set last_row [expr {([$box yMax] - $core_ly - 1) / $row_height}]
        for {set r $first_row} {$r <= $last_row} {incr r} {
            lappend occupied($r) [list [$box xMin] [$box xMax]]
            for {set left [$box xMin]} {$left < [$box xMax]} {set left $next} {
                set c [expr {($left - $core_lx) / $bin_width}]
                set next [expr {min([$box xMax], $core_lx + ($c + 1) * $bin_width)}]
                if {[info exists free($r,$c)]} {
                    incr free($r,$c) [expr {-($next - $left) / $site_width}]
                }
            }
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        for {set r [expr {([$box yMin] - $core_ly) / $row_height}]} \
                {$r <= ([$box yMax] - $core_ly - 1) / $row_height} {incr r} {
            for {set c [expr {([$box xMin] - $core_lx) / $bin_width}]} \
                    {$c <= ([$box xMax] - $core_lx - 1) / $bin_width} {incr c} {
                set blocked($r,$c) 1
            }
        }
    }

    # Collect the logic cells and the named flip-flops
    set logic {}
    set flops [dict create]
    set ports [dict create]
    foreach inst [$block getInsts] {
        if {![spare_is_logic $inst] || ![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        set point [list [spare_um [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [spare_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
        lappend logic $point
        if {![spare_is_flop $inst]} {
            continue
        }
        set name [$inst getName]
        set prefix [lindex [split $name .] 0]
        if {[dict exists $::spare_units $prefix]} {
            dict lappend flops $prefix $point
        }
        foreach {port pattern} $::spare_ports {
            if {[regexp $pattern $name]} {
                dict lappend ports $port $point
            }
        }
    }
    set cells_per_cluster 1
    foreach {kind master count} $::spare_template {
        incr cells_per_cluster $count
    }
    set clusters [expr {max(1, round(double($cell_target) / $cells_per_cluster))}]

    # Anchors: the port registers and the densest spot of each unit
    set anchors {}
    foreach {port pattern} $::spare_ports {
        if {![dict exists $ports $port]} {
            error "spares: no $port port registers match $pattern"
        }
        lappend anchors [list $port [spare_densest [dict get $ports $port]] "$port port registers"]
    }
    foreach {prefix unit} $::spare_units {
        if {![dict exists $flops $prefix]} {
            error "spares: no flip-flops of $unit ($prefix)"
        }
        lappend anchors [list $unit [spare_densest [dict get $flops $prefix]] $unit]
    }

    # Share the clusters out over the tiles by their logic, largest
    # remainder first; a tile gets no fewer clusters than it holds anchors
    lassign $::spare_tiles columns rows
    set tile_width [expr {[spare_um [$core dx]] / $columns}]
    set tile_height [expr {[spare_um [$core dy]] / $rows}]
    set core_x [spare_um $core_lx]
    set core_y [spare_um $core_ly]
    array set tile_cells {}
    array set tile_points {}
    foreach point $logic {
        lassign $point x y
        set key "[expr {min($columns - 1, int(($x - $core_x) / $tile_width))}],[expr {min($rows - 1, int(($y - $core_y) / $tile_height))}]"
        incr tile_cells($key)
        lappend tile_points($key) $point
    }
    array set tile_anchors {}
    foreach anchor $anchors {
        lassign [lindex $anchor 1] x y
        lappend tile_anchors([expr {min($columns - 1, int(($x - $core_x) / $tile_width))}],[expr {min($rows - 1, int(($y - $core_y) / $tile_height))}]) $anchor
    }
    set remainders {}
    set given 0
    array set tile_share {}
    foreach key [array names tile_cells] {
        set share [expr {double($tile_cells($key)) * $clusters / [llength $logic]}]
        set tile_share($key) [expr {int($share)}]
        incr given $tile_share($key)
        lappend remainders [list $key [expr {$share - int($share)}]]
    }
    foreach entry [lsort -real -decreasing -index 1 $remainders] {
        if {$given >= $clusters} {
            break
        }
        incr tile_share([lindex $entry 0])
        incr given
    }
    foreach key [array names tile_anchors] {
        if {$tile_share($key) < [llength $tile_anchors($key)]} {
            puts "spares: tile $key holds [llength $tile_anchors($key)] anchors for $tile_share($key) clusters"
            set tile_share($key) [llength $tile_anchors($key)]
        }
    }

    set planned 0
    foreach key [array names tile_share] {
        incr planned $tile_share($key)
    }

    # Hold the total to a given count: take clusters from the tiles with the
    # most beyond their anchors, or give them to the largest remainders
    if {$cluster_count ne ""} {
        while {$planned > $cluster_count} {
            set best ""
            set best_free 0
            foreach key [lsort -dictionary [array names tile_share]] {
                set anchored [expr {[info exists tile_anchors($key)] ? [llength $tile_anchors($key)] : 0}]
                set beyond [expr {$tile_share($key) - $anchored}]
                if {$beyond > $best_free} {
                    set best $key
                    set best_free $beyond
                }
            }
            if {$best eq ""} {
                error "spares: the anchors alone need $planned clusters, more than $cluster_count"
            }
            incr tile_share($best) -1
            incr planned -1
        }
        foreach entry [lsort -real -decreasing -index 1 $remainders] {
            if {$planned >= $cluster_count} {
                break
            }
            incr tile_share([lindex $entry 0])
            incr planned
        }
        puts "spares: clusters held to $cluster_count"
    }
    puts [format "spares: %d logic cells, %d clusters of %d cells, %d of them on anchors" \
        [llength $logic] $planned $cells_per_cluster [llength $anchors]]

    # Put each tile's clusters on its anchors, the rest on its logic by a
    # k-means over its cells with the anchors held in place
    set targets {}
    foreach key [lsort -dictionary [array names tile_share]] {
        set count $tile_share($key)
        if {$count == 0} {
            continue
        }
        set seeds {}
        set fixed 0
        if {[info exists tile_anchors($key)]} {
            foreach anchor $tile_anchors($key) {
                lappend seeds [concat [lindex $anchor 1] [list [lindex $anchor 2]]]
                incr fixed
            }
        }
        set points $tile_points($key)
        set sorted [lsort -real -index 0 $points]
        for {set k $fixed} {$k < $count} {incr k} {
            set pick [lindex $sorted [expr {int((double($k - $fixed) + 0.5) * [llength $sorted] / ($count - $fixed))}]]
            lappend seeds [concat $pick [list ""]]
        }
        for {set round 0} {$round < 20} {incr round} {
            array unset sum
            foreach point $points {
                lassign $point x y
                set nearest 0
                set distance ""
                set k 0
                foreach seed $seeds {
                    set d [expr {hypot($x - [lindex $seed 0], $y - [lindex $seed 1])}]
                    if {$distance eq "" || $d < $distance} {
                        set distance $d
                        set nearest $k
                    }
                    incr k
                }
                lappend sum($nearest) $point
            }
            for {set k $fixed} {$k < $count} {incr k} {
                if {![info exists sum($k)]} {
                    continue
                }
                set sum_x 0.0
                set sum_y 0.0
                foreach point $sum($k) {
                    set sum_x [expr {$sum_x + [lindex $point 0]}]
                    set sum_y [expr {$sum_y + [lindex $point 1]}]
                }
                set n [llength $sum($k)]
                lset seeds $k [list [expr {$sum_x / $n}] [expr {$sum_y / $n}] ""]
            }
        }
        lappend targets {*}$seeds
    }

    # Name each cluster by the unit with the most flip-flops within 100 um,
    # unless it sits on an anchor
    set named {}
    foreach target $targets {
        lassign $target x y label
        if {$label eq ""} {
            set most 0
            foreach {prefix unit} $::spare_units {
                set n 0
                foreach point [dict get $flops $prefix] {
                    if {hypot([lindex $point 0] - $x, [lindex $point 1] - $y) <= 100.0} {
                        incr n
                    }
                }
                if {$n > $most} {
                    set most $n
                    set label $unit
                }
            }
            if {$label eq ""} {
                set label "none within 100 um"
            }
        }
        lappend named [list $x $y $label]
    }
    set targets [lsort -real -index 0 $named]

    # Masters and the sites that a cluster needs, padding included
    set cluster_sites 0
    set kinds {}
    foreach {kind master_name count} [concat $::spare_template [list tie $::spare_tie 1]] {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no master $master_name"
        }
        for {set n 1} {$n <= $count} {incr n} {
            lappend kinds [list $kind $master $n]
            incr cluster_sites [expr {[$master getWidth] / $site_width + $::spare_gap_sites}]
        }
    }
    set kinds [lsort -integer -decreasing -command {apply {{a b} {
        expr {[[lindex $a 1] getWidth] - [[lindex $b 1] getWidth]}}}} $kinds]

    # Record every instance as it stands
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [concat [$inst getLocation] [list [$inst getOrient]]]
    }

    # Place each cluster in the free window nearest its target
    lassign $::spare_window window_bins window_rows
    set cluster_number 0
    set spares {}
    foreach target $targets {
        lassign $target x y label
        incr cluster_number
        set cluster [format c%02d $cluster_number]
        set target_c [expr {int(($x * $dbu - $core_lx) / $bin_width)}]
        set target_r [expr {int(($y * $dbu - $core_ly) / $row_height)}]
        set reach_c [expr {int($::spare_search_um * $dbu / $bin_width)}]
        set reach_r [expr {int($::spare_search_um * $dbu / $row_height)}]
        set best ""
        for {set c0 [expr {$target_c - $reach_c}]} {$c0 <= $target_c + $reach_c} {incr c0} {
            for {set r0 [expr {$target_r - $reach_r}]} {$r0 <= $target_r + $reach_r} {incr r0 2} {
                set distance [expr {hypot(($c0 - $target_c) * $bin_width, ($r0 - $target_r) * $row_height)}]
                if {$best ne "" && $distance >= [lindex $best 0]} {
                    continue
                }
                set sites 0
                set clear 1
                for {set r [expr {$r0 - $window_rows / 2}]} {$clear && $r < $r0 - $window_rows / 2 + $window_rows} {incr r} {
                    for {set c [expr {$c0 - $window_bins / 2}]} {$c < $c0 - $window_bins / 2 + $window_bins} {incr c} {
                        if {[info exists blocked($r,$c)] || ![info exists free($r,$c)]} {
                            set clear 0
                            break
                        }
                        incr sites [expr {max(0, $free($r,$c))}]
                    }
                }
                if {$clear && $sites >= 3 * $cluster_sites} {
                    set best [list $distance $c0 $r0 $sites]
                }
            }
        }
        if {$best eq ""} {
            error [format "spares: no free window within %d um of (%.1f, %.1f)" $::spare_search_um $x $y]
        }
        lassign $best distance c0 r0 sites
        set window_lx [expr {$core_lx + ($c0 - $window_bins / 2) * $bin_width}]
        set window_ux [expr {$window_lx + $window_bins * $bin_width}]
        set first_row [expr {$r0 - $window_rows / 2}]

        # Gaps in and round the window, nearest the centre first
        # The window holds enough free sites, but they can come in pieces
        # too short for a flip-flop, so the gaps reach a little beyond it.
        set centre_x [expr {$window_lx + $window_bins * $bin_width / 2}]
        set region_lx [expr {$window_lx - 3 * $bin_width}]
        set region_ux [expr {$window_ux + 3 * $bin_width}]
        set gaps {}
        for {set r [expr {$first_row - 4}]} {$r < $first_row + $window_rows + 4} {incr r} {
            set row_lx ""
            foreach span [expr {[info exists row_spans($r)] ? $row_spans($r) : {}}] {
                if {[lindex $span 0] <= $region_lx && [lindex $span 1] >= $region_ux} {
                    lassign $span row_lx row_ux
                }
            }
            if {$row_lx eq ""} {
                continue
            }
            set spans [expr {[info exists occupied($r)] ? $occupied($r) : {}}]
            for {set c [expr {$c0 - $window_bins / 2 - 3}]} {$c < $c0 - $window_bins / 2 + $window_bins + 3} {incr c} {
                if {[info exists blocked($r,$c)]} {
                    lappend spans [list [expr {$core_lx + $c * $bin_width}] [expr {$core_lx + ($c + 1) * $bin_width}]]
                }
            }
            set left $region_lx
            foreach span [concat [lsort -integer -index 0 $spans] [list [list $region_ux $region_ux]]] {
                lassign $span span_lx span_ux
                if {$span_ux <= $left} {
                    continue
                }
                set right [expr {min($span_lx, $region_ux)}]
                if {$right - $left >= (2 * $::spare_gap_sites + 1) * $site_width} {
                    set offset [expr {max(0, $left - $centre_x, $centre_x - $right)}]
                    lappend gaps [list $r $left $right [expr {$offset + abs($r - $r0) * $row_height}]]
                }
                set left [expr {max($left, $span_ux)}]
                if {$left >= $region_ux} {
                    break
                }
            }
        }
        set gaps [lsort -integer -index 3 $gaps]

        # Create the cells in the gaps
        set gap [expr {$::spare_gap_sites * $site_width}]
        set tie_net [odb::dbNet_create $block spare_${cluster}_lo]
        set members {}
        foreach entry $kinds {
            lassign $entry kind master n
            set width [$master getWidth]
            set placed 0
            for {set g 0} {$g < [llength $gaps]} {incr g} {
                lassign [lindex $gaps $g] r left right order
                set cell_x [expr {$left + $gap}]
                if {$cell_x + $width + $gap <= $right} {
                    lset gaps $g [list $r [expr {$cell_x + $width}] $right $order]
                    set placed 1
                    break
                }
            }
            if {!$placed} {
                error "spares: cluster $cluster does not fit its window"
            }
            set name [expr {$kind eq "tie" ? "spare_${cluster}_tie" : "spare_${cluster}_${kind}_$n"}]
            set inst [odb::dbInst_create $block $master $name]
            set cell_y [expr {$core_ly + $r * $row_height}]
            $inst setOrient $row_orient($r)
            $inst setLocation $cell_x $cell_y
            $inst setPlacementStatus PLACED
            lappend members [list $inst $kind $master]
        }

        # Tie every input to the tie cell's low output
        foreach member $members {
            lassign $member inst kind master
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
                    continue
                }
                if {$kind eq "tie" && [$mterm getName] eq "LO"} {
                    $iterm connect $tie_net
                } elseif {$kind ne "tie" && [$mterm getIoType] eq "INPUT"} {
                    $iterm connect $tie_net
                }
            }
            lappend spares [list $inst $kind $cluster $label]
        }
        puts [format "spares: %s near %-24s target (%.1f, %.1f), window %.1f um off, %d free sites" \
            $cluster $label $x $y [expr {$distance / $dbu}] $sites]
    }

    # Legalise the spares alone, every other placed cell locked
    set free_names [dict create]
    foreach name $movable {
        dict set free_names $name 1
    }
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
                && ![dict exists $free_names $name]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set_placement_padding -masters $::spare_tie -left 1 -right 1
    set failed [catch {detailed_placement} message]
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    if {$failed} {
        error "spares: legalisation failed: $message"
    }

    # Keep the spare gates and tie cells from repair; the flip-flops stay
    # free, because a dont_touch flop stops the clock tree builder
    foreach spare $spares {
        lassign $spare inst kind
        if {![string match sdf* $kind]} {
            $inst setDoNotTouch 1
        }
    }
    global_connect

    # Check that no cell moved and the placement is legal
    set moved 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict exists $free_names $name]} {
            continue
        }
        if {[concat [$inst getLocation] [list [$inst getOrient]]] ne [dict get $before $name]} {
            puts "spares: ERROR $name moved from [dict get $before $name] to [$inst getLocation] [$inst getOrient]"
            incr moved
        }
    }
    puts "spares: $moved existing instances moved"
    if {$moved > 0} {
        error "spares: $moved existing instances moved"
    }
    check_placement -verbose
    puts "spares: check_placement passed"

    # Write the spare list and the figures
    set stream [open $list_file w]
    puts $stream [join {instance master kind cluster near x_um y_um area_um2} \t]
    set area 0.0
    array set by_kind {}
    array set spread {}
    foreach spare $spares {
        lassign $spare inst kind cluster label
        set master [$inst getMaster]
        set box [$inst getBBox]
        set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set area [expr {$area + $cell_area}]
        incr by_kind([$master getName])
        puts $stream [join [list [$inst getName] [$master getName] $kind $cluster $label \
            [format %.3f [spare_um [$box xMin]]] [format %.3f [spare_um [$box yMin]]] [format %.4f $cell_area]] \t]
        lappend spread($cluster) [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    close $stream
    set tile_file [file rootname $list_file]_tiles.tsv
    set stream [open $tile_file w]
    puts $stream [join {column row x_um y_um logic_cells clusters} \t]
    foreach key [lsort -dictionary [array names tile_cells]] {
        lassign [split $key ,] column row
        puts $stream [join [list $column $row \
            [format %.1f [expr {$core_x + $column * $tile_width}]] [format %.1f [expr {$core_y + $row * $tile_height}]] \
            $tile_cells($key) $tile_share($key)] \t]
    }
    close $stream
    set widest 0.0
    foreach cluster [array names spread] {
        set xs {}
        set ys {}
        foreach {lx ly ux uy} $spread($cluster) {
            lappend xs $lx $ux
            lappend ys $ly $uy
        }
        set widest [expr {max($widest, [spare_um [tcl::mathfunc::max {*}$xs]] - [spare_um [tcl::mathfunc::min {*}$xs]],
            [spare_um [tcl::mathfunc::max {*}$ys]] - [spare_um [tcl::mathfunc::min {*}$ys]])}]
    }
    foreach master [lsort [array names by_kind]] {
        puts [format "spares: %-28s %4d" $master $by_kind($master)]
    }
    puts [format "spares: %d cells in %d clusters, %.1f um2, widest cluster %.1f um, %.1f s" \
        [llength $spares] [llength [array names spread]] $area $widest \
        [expr {([clock milliseconds] - $start) / 1000.0}]]
    puts "spares: wrote $list_file and $tile_file"
    return [llength $spares]
}
