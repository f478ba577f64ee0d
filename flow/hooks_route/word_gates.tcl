# Word gates as leaves of the tree

# Each word gate drives its word through a leaf buffer of its own (flow/cts.tcl)
# and the tree builder takes the gate for a leaf. It still gives many gates a
# buffer of the tree that drives that gate alone, a stage more than the
# registers around them. Here each gate is tried one level up as well, on the
# net that feeds the buffer above it, where the gate takes that buffer's
# place, and with each size of gate and of its leaf buffers. The choice that
# brings the word nearest the mean arrival of its clock's registers that no
# gate clocks is kept, with the word's slowest clock pin within
# WORD_GATE_MAX_SLEW_NS at ss, and the level above wins ties of up to
# 0.03 ns. A buffer of the tree left without loads is removed. A word of more
# than 32 registers first gets a second leaf buffer, each driving half of it.

set block [ord::get_db_block]
set stream [open [file join $::env(OBJECTS_DIR) word_gates.txt]]
set gate_names [split [string trim [read $stream]] \n]
close $stream
set gate_cells [lrange $::env(WORD_GATE_CELLS) 0 1]
set leaf_cells [lmap cell {clkbuf_4 clkbuf_8 clkbuf_16} {string cat sky130_fd_sc_hd__ $cell}]
set slew_bound $::env(WORD_GATE_MAX_SLEW_NS)

# Arrival of a clock's rising edge at a pin at ss, midway between early and late
proc word_arrival {pin clock} {
    sta::with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
    if {[regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

proc word_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc word_centre {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [location $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {round($sum_x / [llength $iterms])}] [expr {round($sum_y / [llength $iterms])}]]
}

proc mean_of {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc is_tree_buffer {iterm} {
    if {$iterm eq "NULL"} {
        return 0
    }
    # The buffers of a region built by hand (flow/cts.tcl) stay
    if {[string match clock_region* [[$iterm getInst] getName]]} {
        return 0
    }
    return [regexp {^sky130_fd_sc_hd__(clk)?buf_[0-9]+$} [[[$iterm getInst] getMaster] getName]]
}

# Find the registers behind every clock gate
set ::gated_pins [dict create]
foreach inst [$block getInsts] {
    if {![string match *lclkp* [[$inst getMaster] getName]] || [[$inst findITerm GCLK] getNet] eq "NULL"} {
        continue
    }
    set pending [list [[$inst findITerm GCLK] getNet]]
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        foreach iterm [word_loads $net] {
            set load [$iterm getInst]
            set load_output [driver_output $load]
            if {[[$load getMaster] isBlock]} {
                continue
            } elseif {$load_output ne "NULL" && [is_tree_buffer [driver $load_output]]} {
                lappend pending $load_output
            } else {
                dict set ::gated_pins [get_full_name [get_pins "[$load getName]/[[$iterm getMTerm] getName]"]] 1
            }
        }
    }
}

# Mean arrival of a clock's registers that no gate clocks
proc free_mean {clock} {
    set times {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        if {[regexp {^sky130_sram_|lclkp} [get_property [get_cells -of_objects $pin] ref_name]]
                || [dict exists $::gated_pins [get_full_name $pin]]} {
            continue
        }
        set time [word_arrival $pin $clock]
        if {$time ne ""} {
            lappend times $time
        }
    }
    if {[llength $times] == 0} {
        error "word_gates: no register of $clock outside the gates has an arrival"
    }
    return [mean_of $times]
}
set references [dict create clk_core [free_mean clk_core] clk_cfg [free_mean clk_cfg]]
puts [format "word_gates: registers that no gate clocks arrive at %.3f ns (clk_core) and %.3f ns (clk_cfg)" \
    [dict get $references clk_core] [dict get $references clk_cfg]]

# Try each gate on its net and one level up, with each size of gate and leaf
set count 0
set raised 0
set offsets {}
set left_nets {}
foreach name $gate_names {
    set gate [$block findInst $name]
    if {$gate eq "NULL"} {
        error "word_gates: gate $name is gone"
    }
    set input [$gate findITerm CLK]
    set leaves [lmap iterm [word_loads [driver_output $gate]] {$iterm getInst}]

    # Give a word of more than 32 registers a second leaf buffer
    set first [lindex $leaves 0]
    set loads [word_loads [driver_output $first]]
    if {[llength $leaves] == 1 && [llength $loads] > 32} {
        set sorted [lmap entry [lsort -integer -index 0 [lmap iterm $loads {list [lindex [location $iterm] 1] $iterm}]] \
            {lindex $entry 1}]
        set moved [lrange $sorted [expr {[llength $sorted] / 2}] end]
        set second [odb::dbInst_create $block [$first getMaster] [$first getName]_1]
        lassign [word_centre $moved] x y
        $second setLocation $x $y
        $second setPlacementStatus PLACED
        set second_net [odb::dbNet_create $block [$first getName]_1_net]
        $second_net setSigType CLOCK
        [$second findITerm A] connect [driver_output $gate]
        [$second findITerm X] connect $second_net
        foreach iterm $moved {
            $iterm disconnect
            $iterm connect $second_net
        }
        lappend leaves $second
    }

    set pins {}
    foreach leaf $leaves {
        foreach iterm [word_loads [driver_output $leaf]] {
            lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
    }
    set clock ""
    foreach candidate {clk_core clk_cfg} {
        if {[word_arrival [lindex $pins 0] $candidate] ne ""} {
            set clock $candidate
        }
    }
    if {$clock eq ""} {
        error "word_gates: $name clocks no register of clk_core or clk_cfg"
    }
    set target [dict get $references $clock]

    set own_net [$input getNet]
    set nets [list $own_net]
    set source [driver $own_net]
    if {[is_tree_buffer $source]} {
        lappend nets [[[$source getInst] findITerm A] getNet]
    }
    set best ""
    foreach net $nets {
        $input disconnect
        $input connect $net
        foreach gate_cell $gate_cells {
            replace_cell $name $gate_cell
            foreach leaf_cell $leaf_cells {
                foreach leaf $leaves {
                    replace_cell [$leaf getName] $leaf_cell
                }
                estimate_parasitics -placement
                set offset [expr {[mean_of [lmap pin $pins {word_arrival $pin $clock}]] - $target}]
                set slew 0.0
                foreach pin $pins {
                    set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
                }
                set cost [expr {abs($offset) + ($net eq $own_net ? 0.03 : 0.0)}]
                if {$slew > $slew_bound} {
                    set cost [expr {$cost + 10.0 + $slew}]
                }
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $net $gate_cell $leaf_cell $offset $slew]
                }
            }
        }
    }

    # Keep the best
    lassign $best cost net gate_cell leaf_cell offset slew
    $input disconnect
    $input connect $net
    replace_cell $name $gate_cell
    foreach leaf $leaves {
        replace_cell [$leaf getName] $leaf_cell
    }
    if {$net ne $own_net} {
        incr raised
        lappend left_nets [$own_net getName]
    }
    lappend offsets $offset
    puts [format "word_gates: %-48s %-8s %-9s %d x %-9s on %-34s offset %+.3f ns, slew %.3f ns" $name $clock \
        [string range $gate_cell [string length sky130_fd_sc_hd__] end] [llength $leaves] \
        [string range $leaf_cell [string length sky130_fd_sc_hd__] end] [$net getName] $offset $slew]
    incr count
}

# Remove the buffers of the tree left without loads, level by level
set removed 0
set pending [lsort -unique $left_nets]
while {[llength $pending] > 0} {
    set pending [lassign $pending net_name]
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [llength [word_loads $net]] > 0} {
        continue
    }
    set source [driver $net]
    if {![is_tree_buffer $source]} {
        continue
    }
    set above [[[$source getInst] findITerm A] getNet]
    odb::dbInst_destroy [$source getInst]
    odb::dbNet_destroy $net
    lappend pending [$above getName]
    incr removed
}
estimate_parasitics -placement
puts [format "word_gates: %d gates, %d raised a level, %d buffers of the tree removed, offsets %+.3f to %+.3f ns" \
    $count $raised $removed [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
