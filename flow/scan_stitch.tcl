# Scan chain stitching

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8
set lockup_master_name sky130_fd_sc_hd__dlxtn_1
set gate_master_name sky130_fd_sc_hd__and2_2
set buffer_master_name sky130_fd_sc_hd__buf_2

if {[info exists ::env(SCAN_CHAINS_FILE)]} {
    set chains_file $::env(SCAN_CHAINS_FILE)
} elseif {[info exists ::env(RESULTS_DIR)]} {
    set chains_file [file join $::env(RESULTS_DIR) scan_chains.txt]
} else {
    error "scan_stitch: neither SCAN_CHAINS_FILE nor RESULTS_DIR is set"
}

foreach name [list $lockup_master_name $gate_master_name $buffer_master_name] {
    if {[$db findMaster $name] eq "NULL"} {
        error "scan_stitch: cell $name not found"
    }
}
set lockup_master [$db findMaster $lockup_master_name]
set gate_master [$db findMaster $gate_master_name]
set buffer_master [$db findMaster $buffer_master_name]

# Find the driver of a net, as an instance pin or a port
proc scan_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    return NULL
}

# List the signal pins of a cell by direction
proc scan_signal_pins {master direction} {
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$mterm getIoType] eq $direction} {
            lappend pins [$mterm getName]
        }
    }
    return $pins
}

# Trace a clock pin back to the root of its tree
# Buffers, inverters and clock gates belong to the tree, and the first other
# cell (a clock mux) or an input port is its root. A gated branch is balanced
# with its root's tree and its shift paths get hold repair within that clock,
# so it needs no lockup latch. The result is the root's name and the number of
# inversions on the way.
proc scan_clock_root {iterm} {
    set inversions 0
    set net [$iterm getNet]
    for {set step 0} {$step < 64} {incr step} {
        if {$net eq "NULL"} {
            return [list "" $inversions]
        }
        set driver [scan_net_driver $net]
        if {$driver eq "NULL"} {
            return [list "" $inversions]
        }
        if {[string match *dbBTerm* $driver]} {
            return [list [$driver getName] $inversions]
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        set name [$master getName]
        set inputs [scan_signal_pins $master INPUT]
        set outputs [scan_signal_pins $master OUTPUT]
        if {[regexp {__s?dlclkp} $name]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[llength $inputs] == 1 && [llength $outputs] == 1} {
            if {[regexp {__(clk)?inv} $name]} {
                incr inversions
            }
            set net [[$inst findITerm [lindex $inputs 0]] getNet]
        } else {
            return [list [$inst getName] $inversions]
        }
    }
    return [list "" $inversions]
}

# Name a tree after the functional clock port that reaches its root
proc scan_tree_label {block root} {
    set inst [$block findInst $root]
    if {$inst eq "NULL"} {
        return $root
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL"} {
            continue
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] ni {scan_clk test_mode}} {
                return [$bterm getName]
            }
        }
    }
    return $root
}

proc scan_location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Measure a Manhattan distance, zero where a place is unknown
proc scan_distance {from to} {
    if {[llength $from] != 2 || [llength $to] != 2} {
        return 0
    }
    return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

proc scan_port_location {bterm} {
    foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return {}
}

# Collect the scan flip-flops
set flops {}
set failures {}
set scan_names [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match sky130_fd_sc_hd__sdf* [$master getName]]} {
        continue
    }
    dict set scan_names [$inst getName] 1
    lappend flops $inst
}
if {[llength $flops] < $chain_count} {
    error "scan_stitch: [llength $flops] scan flip-flops for $chain_count chains"
}

# Refuse registers that cannot shift
foreach register [all_registers -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $register]
    if {[[$inst getMaster] isBlock] || [dict exists $scan_names [$inst getName]]} {
        continue
    }
    lappend failures "[$inst getName] ([[$inst getMaster] getName]) is a register without scan"
}

# Describe each flip-flop: place, tree and synchronizer first stage
# SCD must still hang on a tie cell from the swap, so a second run is refused.
set records {}
set tie_nets [dict create]
set roots [dict create]
foreach inst $flops {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    if {[regexp {__sdf\w*n_\d+$} $master_name]} {
        lappend failures "$name ($master_name) shifts on the falling edge"
        continue
    }
    lassign [scan_clock_root [$inst findITerm CLK]] root inversions
    if {$root eq ""} {
        lappend failures "$name: its clock pin leads to no driver"
        continue
    }
    if {$inversions % 2} {
        lappend failures "$name: its clock is inverted on the way from $root"
        continue
    }
    set scd [$inst findITerm SCD]
    set scd_net [$scd getNet]
    set tied 0
    if {$scd_net ne "NULL"} {
        set driver [scan_net_driver $scd_net]
        if {$driver ne "NULL" && ![string match *dbBTerm* $driver] && \
            [[[$driver getInst] getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
            set tied 1
            dict set tie_nets [$scd_net getName] $scd_net
        }
    }
    if {!$tied} {
        lappend failures "$name: SCD is not on a tie cell, so the design seems stitched already"
        continue
    }
    set first_stage [regexp {(^|[./])u_(reset_)?sync[^./]*[./]stage1(\\?\[|\$|$)} $name]
    dict incr roots $root
    lassign [scan_location $inst] x y
    lappend records [list $inst $x $y $root $first_stage]
}

if {[llength $failures] > 0} {
    foreach failure [lrange $failures 0 19] {
        puts "scan_stitch: $failure"
    }
    error "scan_stitch: [llength $failures] flip-flops cannot be put in a chain"
}

dict for {root count} $roots {
    puts [format "scan_stitch: tree %-28s %5d flip-flops (%s)" $root $count [scan_tree_label $block $root]]
}
puts "scan_stitch: [llength [lsearch -all -exact -index 4 $records 1]] synchronizer first stages, kept off the chain ends"

# Find the chain ports, sorted from south to north
set ports {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan_stitch: port scan_in\[$chain\] or scan_out\[$chain\] is missing"
    }
    set place [scan_port_location $scan_in]
    set y [expr {[llength $place] ? [lindex $place 1] : $chain}]
    lappend ports [list $chain $y]
}
set chain_order [lmap item [lsort -integer -index 1 $ports] {lindex $item 0}]

# Cut the die into horizontal bands of equal flip-flop count, south to north
# A band spans the die, so every chain leaves the west edge, runs east along
# one half of its band and returns along the other.
set records [lsort -integer -index 2 [lsort -integer -index 1 $records]]
set total [llength $records]
set bands [dict create]
set start 0
for {set band 0} {$band < $chain_count} {incr band} {
    set end [expr {($band + 1) * $total / $chain_count}]
    dict set bands [lindex $chain_order $band] [lrange $records $start [expr {$end - 1}]]
    set start $end
}

# Find the position of a grid cell along a Hilbert curve that enters at (0, 0)
# and leaves at (cells - 1, 0)
proc scan_hilbert_index {cells x y} {
    set index 0
    for {set size [expr {$cells / 2}]} {$size > 0} {set size [expr {$size / 2}]} {
        set right [expr {($x & $size) > 0}]
        set up [expr {($y & $size) > 0}]
        incr index [expr {$size * $size * ((3 * $right) ^ $up)}]
        if {!$up} {
            if {$right} {
                set x [expr {$cells - 1 - $x}]
                set y [expr {$cells - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

# Order one half-band along Hilbert curves in squares as tall as the half
# Each square's curve enters and leaves on the given edge, so the squares join
# up along it. Unlike columns, the curve does not sweep the height of a sparse
# band beside the macros once for each column.
proc scan_hilbert_order {members eastward edge} {
    if {[llength $members] < 2} {
        return $members
    }
    set xs [lsort -integer [lmap item $members {lindex $item 1}]]
    set ys [lsort -integer [lmap item $members {lindex $item 2}]]
    set x0 [lindex $xs 0]
    set x1 [lindex $xs end]
    set y0 [lindex $ys 0]
    set y1 [lindex $ys end]
    set side [expr {max(20000, $y1 - $y0 + 1)}]
    set cells 64
    set keyed {}
    foreach item $members {
        set x [expr {$eastward ? [lindex $item 1] - $x0 : $x1 - [lindex $item 1]}]
        set y [expr {$edge eq "bottom" ? [lindex $item 2] - $y0 : $y1 - [lindex $item 2]}]
        set square [expr {$x / $side}]
        set column [expr {min($cells - 1, ($x - $square * $side) * $cells / $side)}]
        set row [expr {min($cells - 1, $y * $cells / $side)}]
        lappend keyed [list [expr {$square * $cells * $cells + [scan_hilbert_index $cells $column $row]}] $item]
    }
    return [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
}

# Build the order of each chain
set chain_members [dict create]
dict for {chain members} $bands {
    set by_y [lsort -integer -index 2 $members]
    set count [llength $by_y]
    set ys [lmap item $by_y {lindex $item 2}]

    # Split the band into a south and a north half at the median, or where a
    # band beside a macro row splits into a thin strip on each side of the
    # macros. A path through n points spread over a height h is taken as
    # sqrt(n h), and the median holds unless another split is 10% shorter.
    set half [expr {$count / 2}]
    set median_cost [expr {sqrt($half * ([lindex $ys [expr {$half - 1}]] - [lindex $ys 0])) \
        + sqrt(($count - $half) * ([lindex $ys end] - [lindex $ys $half]))}]
    set best_cost $median_cost
    for {set index [expr {$count / 8}]} {$index <= $count - $count / 8} {incr index} {
        set cost [expr {sqrt($index * ([lindex $ys [expr {$index - 1}]] - [lindex $ys 0])) \
            + sqrt(($count - $index) * ([lindex $ys end] - [lindex $ys $index]))}]
        if {$cost < 0.9 * $median_cost && $cost < $best_cost} {
            set best_cost $cost
            set half $index
        }
    }
    set south [lrange $by_y 0 [expr {$half - 1}]]
    set north [lrange $by_y $half end]

    # Go out along the half nearer the port
    set port_y [lindex [scan_port_location [$block findBTerm "scan_in\[$chain\]"]] 1]
    set middle [lindex $ys $half]
    if {$port_y ne "" && $port_y > $middle} {
        set order [concat [scan_hilbert_order $north 1 bottom] [scan_hilbert_order $south 0 top]]
    } else {
        set order [concat [scan_hilbert_order $south 1 top] [scan_hilbert_order $north 0 bottom]]
    }

    # Keep each tree together, so that the chain changes tree seldom. The
    # largest tree keeps the band order, and each other one is spliced in,
    # forward or reversed, where it adds the least wire.
    set groups [dict create]
    foreach item $order {
        dict lappend groups [lindex $item 3] $item
    }
    set main ""
    dict for {root members} $groups {
        if {$main eq "" || [llength $members] > [llength [dict get $groups $main]]} {
            set main $root
        }
    }
    set ordered [dict get $groups $main]
    set in_place [scan_port_location [$block findBTerm "scan_in\[$chain\]"]]
    set out_place [scan_port_location [$block findBTerm "scan_out\[$chain\]"]]
    dict for {root members} $groups {
        if {$root eq $main} {
            continue
        }
        set best_cost ""
        foreach candidate [list $members [lreverse $members]] {
            set head [lrange [lindex $candidate 0] 1 2]
            set tail [lrange [lindex $candidate end] 1 2]
            set count [llength $ordered]
            for {set index 0} {$index <= $count} {incr index} {
                set before [expr {$index > 0 ? [lrange [lindex $ordered [expr {$index - 1}]] 1 2] : $in_place}]
                set after [expr {$index < $count ? [lrange [lindex $ordered $index] 1 2] : $out_place}]
                set cost [expr {[scan_distance $before $head] + [scan_distance $tail $after] \
                    - [scan_distance $before $after]}]
                if {$best_cost eq "" || $cost < $best_cost} {
                    set best_cost $cost
                    set best_index $index
                    set best_members $candidate
                }
            }
        }
        set ordered [linsert $ordered $best_index {*}$best_members]
    }

    # End on a flip-flop other than a synchronizer first stage, taken from the
    # same tree as the last one
    if {[lindex $ordered end 4]} {
        set root [lindex $ordered end 3]
        set found ""
        for {set index [expr {[llength $ordered] - 2}]} {$index >= 0} {incr index -1} {
            set item [lindex $ordered $index]
            if {[lindex $item 3] eq $root && ![lindex $item 4]} {
                set found $index
                break
            }
        }
        if {$found eq ""} {
            error "scan_stitch: chain $chain can only end on a synchronizer first stage"
        }
        set ordered [concat [lreplace $ordered $found $found] [list [lindex $ordered $found]]]
    }
    dict set chain_members $chain $ordered
}

# Put each synchronizer's second stage right behind its first stage
# The first stage then feeds its own second stage alone, on D and on SCD, and
# no chain ends on it. A second stage may move between chains.
set chain_of [dict create]
dict for {chain members} $chain_members {
    foreach item $members {
        dict set chain_of [lindex $item 0] $chain
    }
}
set paired 0
foreach chain [lsort -integer [dict keys $chain_members]] {
    foreach item [dict get $chain_members $chain] {
        if {![lindex $item 4]} {
            continue
        }
        set first [lindex $item 0]
        set seconds {}
        foreach iterm [[[$first findITerm Q] getNet] getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"} {
                lappend seconds [$iterm getInst]
            }
        }
        if {[llength $seconds] != 1} {
            error "scan_stitch: first stage [$first getName] feeds [llength $seconds] flip-flops, not one"
        }
        set second [lindex $seconds 0]
        if {![dict exists $chain_of $second]} {
            error "scan_stitch: second stage [$second getName] of [$first getName] is in no chain"
        }
        set from [dict get $chain_of $second]
        set members [dict get $chain_members $from]
        set index [lsearch -exact -index 0 $members $second]
        set second_item [lindex $members $index]
        if {[lindex $second_item 3] ne [lindex $item 3]} {
            error "scan_stitch: [$first getName] and [$second getName] are on different clock trees"
        }
        dict set chain_members $from [lreplace $members $index $index]
        set members [dict get $chain_members $chain]
        set index [lsearch -exact -index 0 $members $first]
        dict set chain_members $chain [linsert $members [expr {$index + 1}] $second_item]
        dict set chain_of $second $chain
        incr paired
    }
}
puts "scan_stitch: $paired synchronizer second stages placed behind their first stages"

# Connect a scan data pin to the previous stage
proc scan_feed {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

proc scan_place {inst x y} {
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# Find the output net of a flip-flop, made where the logic leaves Q open
proc scan_output_net {block inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_q_[$inst getName]"]
        $q connect $net
    }
    return $net
}

# Stitch each chain
set stream [open $chains_file w]
puts $stream "# Scan chains of [$block getName], from scan_in to scan_out in shift order"
puts $stream "# chain position instance cell tree (position - marks a lockup latch)"
set lockup_total 0
set lengths {}
set report {}
foreach chain [lsort -integer [dict keys $chain_members]] {
    set members [dict get $chain_members $chain]
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]

    # Start at scan_in, behind its port buffer if it has one
    set net [$in_port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $in_port connect $net
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 1} {
        set load_inst [[lindex $loads 0] getInst]
        set load_master [$load_inst getMaster]
        if {[llength [scan_signal_pins $load_master INPUT]] == 1 && \
            [llength [scan_signal_pins $load_master OUTPUT]] == 1 && \
            ![regexp {inv} [$load_master getName]]} {
            set output [$load_inst findITerm [lindex [scan_signal_pins $load_master OUTPUT] 0]]
            if {[$output getNet] ne "NULL"} {
                set net [$output getNet]
            }
        }
    }

    set lines {}
    set previous ""
    set lockups 0
    set position 0
    set wire 0
    lassign [scan_port_location $in_port] last_x last_y
    foreach item $members {
        lassign $item inst x y root
        if {$previous ne "" && [lindex $previous 3] ne $root} {
            # Hold the launching flop's bit for half a cycle with a latch on its
            # own clock, so that a late receiving tree still takes the old bit
            set launch [lindex $previous 0]
            set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
            set latch_net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
            [$latch findITerm D] connect $net
            [$latch findITerm GATE_N] connect [[$launch findITerm CLK] getNet]
            [$latch findITerm Q] connect $latch_net
            scan_place $latch [lindex $previous 1] [lindex $previous 2]
            lappend lines "$chain - [$latch getName] $lockup_master_name [lindex $previous 3]"
            set net $latch_net
            incr lockups
        }
        scan_feed [$inst findITerm SCD] $net
        set net [scan_output_net $block $inst]
        incr position
        lappend lines "$chain $position [$inst getName] [[$inst getMaster] getName] $root"
        if {$last_x ne ""} {
            set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
        }
        set last_x $x
        set last_y $y
        set previous $item
    }

    # Drive scan_out from the last flip-flop in place of the tie cell, through
    # an AND with the flop's own scan enable, so that the port stays low in
    # functional mode as the tie cell held it
    set out_net [$out_port getNet]
    if {$out_net eq "NULL"} {
        error "scan_stitch: scan_out\[$chain\] has no net"
    }
    set driver [scan_net_driver $out_net]
    if {$driver eq "NULL" || [string match *dbBTerm* $driver]} {
        error "scan_stitch: scan_out\[$chain\] has no driving cell"
    }
    set last_inst [lindex $previous 0]
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect [[$last_inst findITerm SCE] getNet]
    scan_place $gate [lindex $previous 1] [lindex $previous 2]
    set driver_inst [$driver getInst]
    set driver_name [[$driver_inst getMaster] getName]
    if {$driver_name eq "sky130_fd_sc_hd__conb_1"} {
        # Drive the port through a buffer of its own, as every port has one
        $driver disconnect
        dict set tie_nets "scan_out\[$chain\]" $driver_inst
        set gate_net [odb::dbNet_create $block "scan_out_gate_${chain}_x"]
        [$gate findITerm X] connect $gate_net
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
        [$buffer findITerm A] connect $gate_net
        [$buffer findITerm X] connect $out_net
        lassign [scan_port_location $out_port] port_x port_y
        if {$port_x ne ""} {
            scan_place $buffer $port_x $port_y
        } else {
            scan_place $buffer [lindex $previous 1] [lindex $previous 2]
        }
    } else {
        # A port buffer whose input hangs on the tie cell
        set inputs [scan_signal_pins [$driver_inst getMaster] INPUT]
        set input [$driver_inst findITerm [lindex $inputs 0]]
        set tie_net [$input getNet]
        set tie_driver [expr {$tie_net eq "NULL" ? "NULL" : [scan_net_driver $tie_net]}]
        if {[llength $inputs] != 1 || $tie_driver eq "NULL" || [string match *dbBTerm* $tie_driver] || \
            [[[$tie_driver getInst] getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} {
            error "scan_stitch: scan_out\[$chain\] is driven by [$driver_inst getName] ($driver_name), not by a tie cell"
        }
        set gate_net [odb::dbNet_create $block "scan_out_gate_${chain}_x"]
        [$gate findITerm X] connect $gate_net
        scan_feed $input $gate_net
        dict set tie_nets [$tie_net getName] $tie_net
    }
    if {[llength [scan_port_location $out_port]] == 2} {
        lassign [scan_port_location $out_port] out_x out_y
        set wire [expr {$wire + abs($out_x - $last_x) + abs($out_y - $last_y)}]
    }

    foreach line $lines {
        puts $stream $line
    }
    lappend lengths $position
    incr lockup_total $lockups
    lappend report [format "scan_stitch: chain %d  %5d flip-flops  %d lockup latches  %7.1f mm of wire" \
        $chain $position $lockups [expr {double($wire) / $dbu / 1000.0}]]
}
close $stream

# Remove the tie cells that no load uses any more
set ties_removed 0
dict for {key item} $tie_nets {
    if {[string match *dbInst* $item]} {
        set ties [list $item]
    } else {
        set ties {}
        set used 0
        foreach iterm [$item getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend ties [$iterm getInst]
            } else {
                set used 1
            }
        }
        if {$used || [llength [$item getBTerms]] > 0} {
            continue
        }
        odb::dbNet_destroy $item
    }
    foreach tie $ties {
        set busy 0
        foreach iterm [$tie getITerms] {
            if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal]} {
                set busy 1
            }
        }
        if {!$busy} {
            odb::dbInst_destroy $tie
            incr ties_removed
        }
    }
}

# Report and hold the chains within 10% of each other
foreach line $report {
    puts $line
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts "scan_stitch: $chain_count chains, $total flip-flops, lengths $shortest to $longest,\
    $lockup_total lockup latches, $ties_removed tie cells removed"
puts "scan_stitch: chains written to $chains_file"
if {$longest - $shortest > 0.1 * $longest} {
    error "scan_stitch: chains differ by more than 10% ($shortest to $longest)"
}
