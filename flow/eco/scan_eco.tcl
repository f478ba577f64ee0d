# Scan chains of a functional ECO on a layout with scan
#
# The start layout's chains are read from the list that stitching wrote
# (chain position instance cell tree, '-' for a lockup latch). Registers
# that the patch removes leave their chain, and the element behind them
# takes its scan data from the element ahead of them. Each new register
# becomes its kit scan twin where the patch creates it, and goes into a
# chain right ahead of the nearest flip-flop on the same clock tree, so that
# no lockup latch is needed; a synchronizer's two new stages go in together,
# the first right ahead of the second, as stitching puts them. The edited
# list is written for the scan check and the scan shift simulation.

proc scan_eco_fail {message} {
    error "scan_eco: $message"
}

# Read the chains: a dict from chain number to a list of {name cell tree latch}
proc scan_eco_read {path} {
    set stream [open $path]
    set chains [dict create]
    while {[gets $stream line] >= 0} {
        if {[string match "#*" $line] || [string trim $line] eq ""} {
            continue
        }
        if {[llength $line] != 5} {
            close $stream
            scan_eco_fail "line not understood in $path: $line"
        }
        lassign $line chain position name cell tree
        dict lappend chains $chain [list $name $cell $tree [expr {$position eq "-"}]]
    }
    close $stream
    if {[dict size $chains] == 0} {
        scan_eco_fail "no chains in $path"
    }
    return $chains
}

# The scan input and output pins of a chain element
proc scan_eco_in {inst latch} {
    return [$inst findITerm [expr {$latch ? "D" : "SCD"}]]
}

proc scan_eco_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        scan_eco_fail "chain element $name is not in the layout"
    }
    return $inst
}

# The scan input of what follows an element: the next element, or the gate
# in front of scan_out
proc scan_eco_next_in {chain members index} {
    if {$index + 1 < [llength $members]} {
        lassign [lindex $members [expr {$index + 1}]] name cell tree latch
        return [scan_eco_in [scan_eco_inst $name] $latch]
    }
    set gate [[ord::get_db_block] findInst "scan_out_gate_$chain"]
    if {$gate eq "NULL"} {
        scan_eco_fail "chain $chain has no gate scan_out_gate_$chain"
    }
    return [$gate findITerm A]
}

proc scan_eco_feed {iterm net} {
    $iterm disconnect
    $iterm connect $net
    mark $net
}

# Root of a clock pin's tree: through buffers, inverters and clock gates to
# the first other cell, as stitching labels trees
proc scan_eco_tree {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set step 0} {$step < 64} {incr step} {
        if {$net eq "NULL"} {
            break
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[regexp {__s?dlclkp} $master]} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[regexp {^sky130_fd_sc_hd__(clk)?(buf|inv)_[0-9]+$} $master]} {
            set net [[$cell findITerm A] getNet]
        } else {
            return [$cell getName]
        }
    }
    scan_eco_fail "the clock of [$inst getName] leads to no root"
}

# Take registers out of their chains before they are destroyed
proc scan_eco_remove {chains names} {
    set gone [dict create]
    # Names compared without the escapes that the database keeps
    foreach name $names {
        dict set gone [string map {\\ {}} $name] 1
    }
    set found 0
    dict for {chain members} $chains {
        set kept {}
        set index 0
        while {$index < [llength $members]} {
            lassign [lindex $members $index] name cell tree latch
            if {![dict exists $gone [string map {\\ {}} $name]]} {
                lappend kept [lindex $members $index]
                incr index
                continue
            }
            # A run of removed elements: what follows takes the run's scan input
            set first $index
            while {$index < [llength $members] && [dict exists $gone [string map {\\ {}} [lindex $members $index 0]]]} {
                if {[lindex $members $index 3]} {
                    scan_eco_fail "lockup latch [lindex $members $index 0] would be removed"
                }
                incr found
                incr index
            }
            set last [expr {$index - 1}]
            set before [expr {$first > 0 ? [lindex $members [expr {$first - 1}] 2] : ""}]
            set after [expr {$index < [llength $members] ? [lindex $members $index 2] : ""}]
            if {$before ne "" && $after ne "" && $before ne $after} {
                scan_eco_fail "removing [lindex $members $first 0] would join trees $before and $after without a lockup latch"
            }
            set in_net [[scan_eco_in [scan_eco_inst [lindex $members $first 0]] 0] getNet]
            scan_eco_feed [scan_eco_next_in $chain $members $last] $in_net
            puts "scan_eco: chain $chain: [expr {$last - $first + 1}] removed from [lindex $members $first 0] on"
        }
        dict set chains $chain $kept
    }
    if {$found != [llength $names]} {
        scan_eco_fail "[llength $names] registers to remove, $found found in the chains"
    }
    return $chains
}

# Put groups of new scan registers into the chains; each group is a list of
# instances in shift order
proc scan_eco_insert {chains groups} {
    foreach group $groups {
        set head [lindex $group 0]
        set tree [scan_eco_tree $head]
        foreach inst $group {
            if {[scan_eco_tree $inst] ne $tree} {
                scan_eco_fail "[$inst getName] and [$head getName] are on different trees"
            }
        }
        lassign [$head getLocation] x y
        # The nearest flip-flop of the tree that is no synchronizer's second
        # stage, which must stay right behind its first stage
        set best {}
        set best_distance {}
        dict for {chain members} $chains {
            set index 0
            foreach item $members {
                lassign $item name cell element_tree latch
                if {!$latch && $element_tree eq $tree} {
                    set inst [scan_eco_inst $name]
                    set scd [[$inst findITerm SCD] getNet]
                    if {$scd ne [[$inst findITerm D] getNet]} {
                        lassign [$inst getLocation] ex ey
                        set gap [expr {abs($ex - $x) + abs($ey - $y)}]
                        if {$best_distance eq {} || $gap < $best_distance} {
                            set best [list $chain $index]
                            set best_distance $gap
                        }
                    }
                }
                incr index
            }
        }
        if {$best eq {}} {
            scan_eco_fail "no flip-flop of tree $tree for [$head getName]"
        }
        lassign $best chain index
        set members [dict get $chains $chain]
        set target [scan_eco_inst [lindex $members $index 0]]
        set scd [$target findITerm SCD]
        set net [$scd getNet]
        set enable [[$target findITerm SCE] getNet]
        set items {}
        foreach inst $group {
            scan_eco_feed [$inst findITerm SCD] $net
            [$inst findITerm SCE] connect $enable
            mark $enable
            set net [[$inst findITerm Q] getNet]
            if {$net eq "NULL"} {
                scan_eco_fail "[$inst getName] drives no net from Q"
            }
            lappend items [list [$inst getName] [[$inst getMaster] getName] $tree 0]
        }
        scan_eco_feed $scd $net
        dict set chains $chain [concat [lrange $members 0 [expr {$index - 1}]] $items [lrange $members $index end]]
        puts [format "scan_eco: chain %s: %s inserted ahead of %s, %.1f um away" $chain \
            [join [lmap inst $group {$inst getName}] ", "] [lindex $members $index 0] \
            [expr {double($best_distance) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
    }
    return $chains
}

# Write the chains with their positions, new registers with their cell now
proc scan_eco_write {chains path} {
    set block [ord::get_db_block]
    set stream [open $path w]
    puts $stream "# Scan chains of [$block getName], from scan_in to scan_out in shift order"
    puts $stream "# chain position instance cell tree (position - marks a lockup latch)"
    puts $stream "# The start layout's chains with the functional ECO's registers taken out and put in (flow/eco/scan_eco.tcl)"
    foreach chain [lsort -integer [dict keys $chains]] {
        set position 0
        foreach item [dict get $chains $chain] {
            lassign $item name cell tree latch
            if {$latch} {
                puts $stream "$chain - $name $cell $tree"
            } else {
                incr position
                puts $stream "$chain $position $name $cell $tree"
            }
        }
    }
    close $stream
}

# The net behind the buffers, delay cells and inverter pairs that repair put
# on a scan net; a net behind an odd number of inverters is refused
proc scan_eco_source {net} {
    set inversions 0
    for {set step 0} {$step < 32 && $net ne "NULL"} {incr step} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set master [[$driver getMaster] getName]
        if {[regexp {^sky130_fd_sc_hd__(clk)?inv_[0-9]+$} $master]} {
            incr inversions
        } elseif {![regexp {^sky130_fd_sc_hd__(buf|clkbuf|dlygate4sd[0-9]|clkdlybuf4s[0-9]+)_[0-9]+$} $master]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    if {$inversions % 2} {
        return NULL
    }
    return $net
}

# Check each chain link in the layout: every element's scan input is driven
# by the element ahead of it, through buffers at most, or by scan_in for the
# first
proc scan_eco_check {chains} {
    set block [ord::get_db_block]
    set links 0
    dict for {chain members} $chains {
        set previous {}
        foreach item $members {
            lassign $item name cell tree latch
            set inst [scan_eco_inst $name]
            set net [scan_eco_source [[scan_eco_in $inst $latch] getNet]]
            if {$previous ne {}} {
                if {$net eq "NULL" || $net ne [[[scan_eco_inst $previous] findITerm Q] getNet]} {
                    scan_eco_fail "chain $chain: $name does not take its scan data from $previous"
                }
                incr links
            }
            set previous $name
        }
        set gate [$block findInst "scan_out_gate_$chain"]
        if {[scan_eco_source [[$gate findITerm A] getNet]] ne [[[scan_eco_inst $previous] findITerm Q] getNet]} {
            scan_eco_fail "chain $chain: scan_out_gate_$chain does not take the last element $previous"
        }
    }
    puts "scan_eco: $links chain links checked in the layout"
}
