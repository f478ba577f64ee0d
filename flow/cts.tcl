# Clock tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Pad the tie cells for the legalisation after the tree
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Take the SRAM clock pins off their nets
# The tree builder would clock them early on a tree of their own. Each pin is
# hung on the register tree once that is built, and the list is kept for that.
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin {clk0 clk1} {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "cts: [$inst getName]/$pin is not connected"
        }
        lappend ::macro_clock_pins [list [$inst getName] $pin [$net getName]]
        $iterm disconnect
    }
}
puts "cts: [llength $::macro_clock_pins] SRAM clock pins held off the tree"
set stream [open [file join $::env(OBJECTS_DIR) macro_clock_pins.txt] w]
puts $stream [join $::macro_clock_pins \n]
close $stream

proc trunk_buffer {name cell x y input} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__$cell] $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    return $output
}

proc centre_of {iterms} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {$sum_x / [llength $iterms] / $dbu}] [expr {$sum_y / [llength $iterms] / $dbu}]]
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Flip-flops on a gated net
# A gate is sorted by its flip-flops alone, as the balance after the tree
# counts them, so that a scan lockup latch on its net does not move it to
# another class: at 64 flip-flops and a latch, the Doppler rate gate of the
# six-macro derivative was fed from the trunk and never balanced, and its
# registers came 1.0 ns before the others (run sixmacro_route_02).
proc flop_count {net} {
    set count 0
    foreach load [loads_of $net] {
        if {[regexp {__s?df} [[[$load getInst] getMaster] getName]]} {
            incr count
        }
    }
    return $count
}

# Find the word gates of the low-power revision
# WORD_GATE_CELLS, set only there, names the sizes that a word gate may take.
# A word gate clocks 64 registers or fewer and no macro pin. It stays a sink
# of the tree, and the builder takes it for a leaf of the tree.
proc is_word_gate {inst} {
    if {![info exists ::env(WORD_GATE_CELLS)] || $::env(WORD_GATE_CELLS) eq ""} {
        return 0
    }
    set output [$inst findITerm GCLK]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        return 0
    }
    set gated [[$output getNet] getName]
    foreach pin $::macro_clock_pins {
        if {[lindex $pin 2] eq $gated} {
            return 0
        }
    }
    set count [flop_count [$output getNet]]
    return [expr {$count > 0 && $count <= 64}]
}
set ::word_gates {}
foreach inst [$block getInsts] {
    if {[is_word_gate $inst]} {
        lappend ::word_gates [$inst getName]
    }
}

# Sort the loads of clk_core's mux
# Registers and the write gates, whose macro pins are off their nets, go below
# the centre of the trunk, and so do the word gates. Other clock gates with
# registers behind them are fed apart.
set mux [$block findInst u_clock_mux_core.u_cell]
set root [[$mux findITerm X] getNet]
set sinks {}
set large_gates {}
set read_gates {}
foreach iterm [loads_of $root] {
    set output [[$iterm getInst] findITerm GCLK]
    set count 0
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        set count [flop_count [$output getNet]]
    }
    if {$count > 64} {
        lappend large_gates $iterm
    } elseif {[[$iterm getInst] getName] in $::word_gates} {
        lappend sinks $iterm
    } elseif {$count > 0} {
        lappend read_gates $iterm
    } else {
        lappend sinks $iterm
    }
}
foreach iterm [loads_of $root] {
    $iterm disconnect
}

# Build the trunk of clk_core
# Left to itself, the builder runs its trunk about 3 mm from the north pin,
# south past the centre and back, before the first branch, and then branches
# two ways a level: 13 to 15 levels and 4.0 ns at ss. A buffer at the mux
# drives one wire down the control channel to a buffer at the centre of the
# sinks, and the builder grows the tree below that buffer alone. The mux is
# sized up, since the builder leaves nets above the trunk as they are.
replace_cell [$mux getName] sky130_fd_sc_hd__mux2_8
lassign [centre_of $sinks] centre_x centre_y
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && $centre_x * $dbu > [$box xMin] && $centre_x * $dbu < [$box xMax]
            && $centre_y * $dbu > [$box yMin] && $centre_y * $dbu < [$box yMax]} {
        error "cts: the centre of clk_core's sinks lies on [$inst getName]"
    }
}
lassign [$mux getLocation] mux_x mux_y
set trunk [trunk_buffer clock_trunk buf_16 [expr {double($mux_x) / $dbu}] [expr {double($mux_y) / $dbu - 10.0}] $root]
set centre [trunk_buffer clock_centre buf_16 $centre_x $centre_y $trunk]
foreach iterm $sinks {
    $iterm connect $centre
}
set trunk_nets [list $trunk]
set tree_nets [list [$centre getName]]
puts [format "cts: clk_core trunk from the mux to %.0f, %.0f um, %d sinks below it" $centre_x $centre_y [llength $sinks]]

# Split the tree below the trunk into regions
# CTS_REGIONS, "columns rows", set only in the six-macro derivative, splits
# the sinks below the centre into that many regions of equal register counts,
# a word gate counting for the registers behind it. Each region has a buffer
# at its centre, and the builder grows a tree below each region buffer alone.
# The word gates whose names match a pattern of CTS_REGION_GROUPS form regions
# of their own, CTS_REGION_GROUP_SPLIT for each pattern, and these are built
# here. A spoke buffer at the centre, on the trunk, drives the wire out to
# each region buffer, and the centre buffer goes. The regions are balanced
# against each other after the tree is built (post_cts). The builder alone
# took 8 to 12 levels below the centre buffer for the whole core, and its
# latency moved by 0.8 ns between two placements of the same netlist (runs
# sixmacro_trial_07 and 08); with the regions the mean register came 0.97 ns
# earlier on run 08's placement (runs sixmacro_tree_07 to 18, in the record
# "Six-macro derivative, clock tree against the trial bar").
proc sink_weight {iterm} {
    set output [[$iterm getInst] findITerm GCLK]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        return [llength [loads_of [$output getNet]]]
    }
    return 1
}
proc split_by {entries index parts} {
    set entries [lsort -real -index $index $entries]
    set total 0
    foreach entry $entries {
        incr total [lindex $entry 3]
    }
    set groups {}
    set group {}
    set sum 0
    set part 1
    foreach entry $entries {
        lappend group $entry
        incr sum [lindex $entry 3]
        if {$part < $parts && $sum >= $total * $part / double($parts)} {
            lappend groups $group
            set group {}
            incr part
        }
    }
    lappend groups $group
    return $groups
}
proc clear_of_macros {x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set x_min [expr {[$box xMin] / double($dbu) - 15.0}]
        set x_max [expr {[$box xMax] / double($dbu) + 15.0}]
        set y_min [expr {[$box yMin] / double($dbu) - 15.0}]
        set y_max [expr {[$box yMax] / double($dbu) + 15.0}]
        if {$x > $x_min && $x < $x_max && $y > $y_min && $y < $y_max} {
            set moves [list [list [expr {$x - $x_min}] $x_min $y] [list [expr {$x_max - $x}] $x_max $y] \
                [list [expr {$y - $y_min}] $x $y_min] [list [expr {$y_max - $y}] $x $y_max]]
            lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
        }
    }
    return [list $x $y]
}
if {[info exists ::env(CTS_REGIONS)] && $::env(CTS_REGIONS) ne ""} {
    lassign $::env(CTS_REGIONS) columns rows
    set groups {}
    set entries {}
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] found x y
        set entry [list $iterm [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [sink_weight $iterm]]
        set grouped 0
        if {[info exists ::env(CTS_REGION_GROUPS)] && [[$iterm getInst] findITerm GCLK] ne "NULL"} {
            foreach pattern $::env(CTS_REGION_GROUPS) {
                if {[string match $pattern [[$iterm getInst] getName]]} {
                    dict lappend groups $pattern $entry
                    set grouped 1
                    break
                }
            }
        }
        if {!$grouped} {
            lappend entries $entry
        }
    }
    # A group's region is built here, not by the builder: its word gates
    # stand packed in a memory slot, and the builder took 6 to 7 levels and
    # 1.75 to 1.89 ns for F3's 128 gates, the latest of all regions (run
    # sixmacro_tree_10). Buffers at the centres of groups of at most
    # CTS_REGION_GROUP_FANOUT gates each drive their gates. Plain registers
    # whose names match stay with the other registers: hung on a slot's
    # buffers, F3's and F4's read-pending registers came 0.7 ns early (run
    # sixmacro_tree_15).
    set regions {}
    set parts [expr {[info exists ::env(CTS_REGION_GROUP_SPLIT)] ? $::env(CTS_REGION_GROUP_SPLIT) : 1}]
    foreach group [dict values $groups] {
        set xs [lmap entry $group {lindex $entry 1}]
        set ys [lmap entry $group {lindex $entry 2}]
        set along [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
            >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
        lappend regions {*}[split_by $group $along $parts]
    }
    set built [llength $regions]
    foreach column [split_by $entries 1 $columns] {
        lappend regions {*}[split_by $column 2 $rows]
    }
    set tree_nets {}
    set ::clock_regions {}
    set index 0
    foreach region $regions {
        set sum_x 0.0
        set sum_y 0.0
        set weight 0
        foreach entry $region {
            lassign $entry iterm x y w
            set sum_x [expr {$sum_x + $x * $w}]
            set sum_y [expr {$sum_y + $y * $w}]
            incr weight $w
        }
        lassign [clear_of_macros [expr {$sum_x / $weight}] [expr {$sum_y / $weight}]] x y
        # A spoke at the centre, on the trunk, drives the wire out to the
        # region: driven by the centre buffer, eight spokes took 0.4 ns at
        # that buffer, a stage that every register paid (run sixmacro_tree_14)
        set spoke [trunk_buffer clock_spoke_$index buf_16 [expr {$centre_x + 8.0 * ($index % 4) - 12.0}] \
            [expr {$centre_y + 8.0 * ($index / 4) + 6.0}] $trunk]
        set net [trunk_buffer clock_region_$index buf_16 $x $y $spoke]
        foreach entry $region {
            set iterm [lindex $entry 0]
            $iterm disconnect
            $iterm connect $net
        }
        if {$index < $built} {
            set count [expr {int(ceil([llength $region] / double($::env(CTS_REGION_GROUP_FANOUT))))}]
            set columns_here [expr {int(ceil(sqrt($count)))}]
            set rows_here [expr {int(ceil($count / double($columns_here)))}]
            set cluster_index 0
            foreach column [split_by $region 1 $columns_here] {
                foreach cluster [split_by $column 2 $rows_here] {
                    if {[llength $cluster] == 0} {
                        continue
                    }
                    set cluster_x 0.0
                    set cluster_y 0.0
                    foreach entry $cluster {
                        set cluster_x [expr {$cluster_x + [lindex $entry 1]}]
                        set cluster_y [expr {$cluster_y + [lindex $entry 2]}]
                    }
                    lassign [clear_of_macros [expr {$cluster_x / [llength $cluster]}] \
                        [expr {$cluster_y / [llength $cluster]}]] cluster_x cluster_y
                    set cluster_net [trunk_buffer clock_region_${index}_$cluster_index buf_16 $cluster_x $cluster_y $net]
                    foreach entry $cluster {
                        set iterm [lindex $entry 0]
                        $iterm disconnect
                        $iterm connect $cluster_net
                    }
                    incr cluster_index
                }
            }
            puts [format "cts: region %d built by hand, %d buffers" $index $cluster_index]
        } else {
            lappend tree_nets [$net getName]
        }
        lappend ::clock_regions [list clock_region_$index [$net getName] [llength $region] $weight]
        puts [format "cts: region %d at %.0f, %.0f um, %d sinks, %d registers" $index $x $y [llength $region] $weight]
        incr index
    }
    # The spokes take the centre buffer's place: a stage less for every register
    if {[llength [loads_of $centre]] > 0} {
        error "cts: the centre buffer still drives [llength [loads_of $centre]] loads"
    }
    odb::dbInst_destroy [$block findInst clock_centre]
    odb::dbNet_destroy $centre
    set stream [open [file join $::env(OBJECTS_DIR) clock_regions.txt] w]
    puts $stream [join $::clock_regions \n]
    close $stream
}

# Feed the large clock gates from the trunk
# The builder does not balance a gated branch against the tree of the net that
# it is built on: the dump gate's registers came out 1.6 ns late as a sink of
# the centre buffer, about the delay of the gate and its own tree. Fed from
# beside the centre buffer, one level below the trunk, they come within about
# 0.13 ns of the other registers.
set count 0
foreach iterm $large_gates {
    set gate [$iterm getInst]
    replace_cell [$gate getName] sky130_fd_sc_hd__sdlclkp_4
    set feed [trunk_buffer clock_feed_$count buf_16 [expr {$centre_x + 10.0 * ($count + 1)}] $centre_y $trunk]
    $iterm connect $feed
    lappend trunk_nets $feed
    lappend tree_nets [[[$gate findITerm GCLK] getNet] getName]
    puts "cts: [$gate getName] fed from the trunk, [llength [loads_of [[$gate findITerm GCLK] getNet]]] registers behind it"
    incr count
}

# Feed the read gates by hand
# Each read gate sits in an outer channel beside its macro's clk1 pin and its
# capture registers, far from the other registers, and is hung on the register
# tree once that is built. As sinks of the centre buffer they found no tree
# net near them early enough. As sinks with their delay counted, the builder
# delayed the whole tree by 0.8 ns to meet them, and on a tree of their own it
# brought them 1.7 ns down, too late again. For each macro row a buffer at the
# mux drives a junction at the row's inner edge, in the channel between the
# two macros, and the hang puts a buffer at the junction for each gate. That
# buffer drives 500 to 750 um, so the trim after routing can move its group
# either way by resizing it. With a buffer beside each gate, fed from the
# trunk, the gates took those buffers directly and AE0r came out 0.19 ns late
# after routing, with nothing left to resize.
if {[llength $read_gates] > 0} {
    foreach side {north south} {
        set group {}
        foreach iterm $read_gates {
            lassign [$iterm getAvgXY] found x y
            if {($y > $centre_y * $dbu) == ($side eq "north")} {
                lappend group $iterm
            }
        }
        if {[llength $group] == 0} {
            continue
        }

        # Find the channel between the macros of this row
        set macros {}
        foreach iterm $group {
            set gated [[[$iterm getInst] findITerm GCLK] getNet]
            foreach pin $::macro_clock_pins {
                if {[lindex $pin 2] eq [$gated getName]} {
                    lappend macros [[$block findInst [lindex $pin 0]] getBBox]
                }
            }
        }
        set macros [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $macros]
        if {[llength $macros] < 2} {
            error "cts: no channel between the macros of the $side read gates"
        }
        set junction_x [expr {([[lindex $macros 0] xMax] + [[lindex $macros 1] xMin]) / 2.0 / $dbu}]
        if {$side eq "north"} {
            set junction_y [expr {[[lindex $macros 0] yMin] / double($dbu) - 20.0}]
        } else {
            set junction_y [expr {[[lindex $macros 0] yMax] / double($dbu) + 20.0}]
        }

        # Run the feed from the mux to the junction and on to the gates
        set feed [trunk_buffer clock_feed_$side buf_16 [expr {double($mux_x) / $dbu + 10.0 * ($count + 1)}] \
            [expr {double($mux_y) / $dbu - 10.0}] $root]
        incr count
        set junction [trunk_buffer clock_junction_$side buf_16 $junction_x $junction_y $feed]
        lappend trunk_nets $feed $junction
        foreach iterm $group {
            $iterm connect $junction
        }
    }

    # Drive each gate's registers through a level of leaves
    # The builder's own tree below a gate took three cells and 0.9 ns for 34
    # registers, and the macro pin, hung on the gate's output, could not wait
    # for them. Inverters built here would be copied out to each register by
    # the step that follows, so the leaves are buffers.
    foreach iterm $read_gates {
        set gate [$iterm getInst]
        replace_cell [$gate getName] sky130_fd_sc_hd__sdlclkp_4
        set gated [[$gate findITerm GCLK] getNet]
        set loads {}
        foreach load [loads_of $gated] {
            lappend loads [list [lindex [$load getAvgXY] 1] $load]
            $load disconnect
        }
        set loads [lmap entry [lsort -integer -index 0 $loads] {lindex $entry 1}]
        set groups [expr {([llength $loads] + 19) / 20}]
        set size [expr {([llength $loads] + $groups - 1) / $groups}]
        for {set index 0} {$index < $groups} {incr index} {
            set group [lrange $loads [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
            set leaf [trunk_buffer [$gate getName]_leaf_$index buf_12 {*}[centre_of $group] $gated]
            foreach load $group {
                $load connect $leaf
            }
        }

        # Put a leaf of its own beside the macro's read clock pin
        # Hung on a register leaf, the pin took a wire of about 400 um, and
        # after routing it came 0.2 to 0.3 ns after its capture registers,
        # later than any hang buffer could bring it back. The post-CTS hang
        # finds this leaf as a net of the gate's tree within reach of the pin.
        foreach entry $::macro_clock_pins {
            lassign $entry macro_name pin net_name
            if {$pin ne "clk1" || $net_name ne [$gated getName]} {
                continue
            }
            set macro_pin [[$block findInst $macro_name] findITerm clk1]
            lassign [$macro_pin getAvgXY] found pin_x pin_y
            if {!$found} {
                error "cts: $macro_name/clk1 has no shape"
            }
            trunk_buffer [$gate getName]_leaf_macro buf_12 [expr {double($pin_x) / $dbu}] \
                [expr {double($pin_y) / $dbu}] $gated
        }
    }
    puts "cts: [llength $read_gates] read gates fed by hand from the trunk"
}
global_connect

# The trunk takes no non-default rule
# A rule is lost when the routed DEF is read back, as sign-off reads it: with
# double width on the trunk, its resistance came out 1.6 times that of the
# database, and with double spacing the tree's capacitance 5% higher. The
# groups trimmed on the database then landed up to 0.26 ns off in the DEF.

# List the roots of the other clocks
# With -clk_nets the builder leaves every net that is not listed alone.
foreach name {u_clock_mux_cfg.u_cell u_clock_mux_rd.u_cell} {
    lappend tree_nets [[[[$block findInst $name] findITerm X] getNet] getName]
}
lappend tree_nets [[[$block findBTerm scan_clk] getNet] getName]

# Build the trees
# The list holds fast buffers and inverters: each stage costs about 0.3 ns at
# the slow corner, and clock buffers alone gave a tree of 4.4 ns. Leaves drive
# up to 32 registers within 300 um, about 340 leaves and one level fewer than
# 24-register clusters, which the spread registers left at 8 a leaf. Double
# spacing on the upper half of the tree cut its routed insertion delay by
# 0.03 ns.
set tree_cells {}
foreach cell {inv_4 inv_8 inv_16 clkinv_2 clkinv_4 clkinv_8 clkinv_16 buf_2 buf_4 buf_8 buf_12 buf_16} {
    lappend tree_cells sky130_fd_sc_hd__$cell
}
# Drive each word through a leaf buffer of its own
# The largest gate takes about 0.18 ns at tt to raise the 57 fF of clock pins
# of a 32-bit word, over sign-off's 150 ps at a clock pin. A clock buffer
# among the word's registers drives them instead, and the gate drives only the
# buffer, so the smallest gate serves. A word of more than 32 registers gets a
# second buffer after the tree: with two buffers behind any gate, the builder
# took no gate for a leaf, and the tree came out three levels deeper and
# 0.3 ns later.
if {[llength $::word_gates] > 0} {
    set stream [open [file join $::env(OBJECTS_DIR) word_gates.txt] w]
    puts $stream [join $::word_gates \n]
    close $stream
    set index 0
    foreach name $::word_gates {
        set gate [$block findInst $name]
        set word [[$gate findITerm GCLK] getNet]
        set registers [loads_of $word]
        set cell [expr {[llength $registers] > 16 ? "clkbuf_16" : "clkbuf_8"}]
        [$gate findITerm GCLK] disconnect
        set gated [odb::dbNet_create $block clock_word_gate_$index]
        $gated setSigType CLOCK
        [$gate findITerm GCLK] connect $gated
        set leaf [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__$cell] clock_word_leaf_$index]
        lassign [centre_of $registers] x y
        $leaf setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $leaf setPlacementStatus PLACED
        [$leaf findITerm A] connect $gated
        [$leaf findITerm X] connect $word
        $word setSigType CLOCK
        replace_cell $name [lindex $::env(WORD_GATE_CELLS) 0]
        incr index
    }
    puts "cts: [llength $::word_gates] word gates each drive their word through a leaf buffer"

    # Mark the gates as leaves of the tree
    # Taken for plain sinks, each gate hung below a buffer of its own, and the
    # tree as a whole came out about 0.3 ns later to meet them.
    if {![info exists ::env(CTS_LEAF_GATES_TCL)] || $::env(CTS_LEAF_GATES_TCL) eq ""} {
        error "cts: word gates and no CTS_LEAF_GATES_TCL to mark them"
    }
    source $::env(CTS_LEAF_GATES_TCL)
}

set ::env(CTS_ARGS) [list \
    -clk_nets $tree_nets \
    -buf_list $tree_cells \
    -sink_clustering_size 32 \
    -sink_clustering_max_diameter 300 \
    -apply_ndr none]
if {[info exists ::env(CTS_TOOL_ARGS)]} {
    lappend ::env(CTS_ARGS) {*}$::env(CTS_TOOL_ARGS)
}
