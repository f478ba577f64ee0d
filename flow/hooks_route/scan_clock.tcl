# Balance scan_clk at the three clock multiplexers
#
# In shift mode scan_clk clocks every register through the multiplexer of its
# own tree, and the registers on port paths of all three trees are held to one
# mean. The multiplexers stand apart, each beside its functional clock's pin,
# and the trees below them differ in depth: the first whole sign-off run found
# the clk_cfg port registers 1.5 ns after the mean. Here the latest tree, by
# the mean scan_clk arrival at its port registers, sets the target, and each
# earlier tree gets delay cells in front of its multiplexer's scan_clk input,
# placed on the multiplexer for the legalizer to move aside, until it comes within 0.1 ns of the target.
# The last cell is sized to the remaining gap. Functional clocks do not pass
# through these cells.

# Midway between early and late arrival of rising scan_clk at a pin
proc scan_clk_arrival {pin} {
    sta::with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
    if {[regexp {\(scan_clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    error "scan_clock: no scan_clk arrival at [get_full_name $pin]"
}

proc scan_clk_mean {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [scan_clk_arrival $pin]}]
    }
    return [expr {$total / [llength $pins]}]
}

# Flip-flops that start or end a port path, by a walk through the netlist
# from each data port: forward from inputs and back from outputs through
# logic, up to the first flip-flops. Clocks, resets and the test controls are
# left out, as they reach every register or only the synchronizers.
proc is_flop {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && [$master findMTerm CLK] ne "NULL"}]
}

proc port_flops {} {
    set block [ord::get_db_block]
    set flops [dict create]
    set skipped {clk_core clk_cfg clk_rd scan_clk scan_en test_mode rst_*}
    set forward {}
    set backward {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set skip 0
        foreach pattern $skipped {
            if {[string match $pattern $name]} {
                set skip 1
            }
        }
        if {$skip || [$bterm getNet] eq "NULL"} {
            continue
        }
        if {[$bterm getIoType] eq "INPUT"} {
            lappend forward [$bterm getNet]
        } else {
            lappend backward [$bterm getNet]
        }
    }
    set seen [dict create]
    while {[llength $forward] > 0} {
        set forward [lassign $forward net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} {
                continue
            }
            if {[is_flop $inst]} {
                dict set flops [$inst getName] 1
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend forward [$output getNet]
                }
            }
        }
    }
    set seen [dict create]
    while {[llength $backward] > 0} {
        set backward [lassign $backward net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set source [driver $net]
        if {$source eq "NULL"} {
            continue
        }
        set inst [$source getInst]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        if {[is_flop $inst]} {
            dict set flops [$inst getName] 1
            continue
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend backward [$input getNet]
            }
        }
    }
    return $flops
}

# Clock pins of a clock's port flip-flops
# The database escapes the brackets of bus names and the timer does not.
proc port_register_pins {clock flops} {
    set names [dict create]
    foreach name [dict keys $flops] {
        dict set names [string map {\\ {}} $name] 1
    }
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set cell [get_cells -of_objects $pin]
        if {[dict exists $names [get_full_name $cell]]
                && ![regexp {^sky130_sram_|lclkp} [get_property $cell ref_name]]} {
            lappend pins $pin
        }
    }
    if {[llength $pins] == 0} {
        error "scan_clock: no port registers on $clock"
    }
    return $pins
}

proc balance_scan_clock {} {
    set block [ord::get_db_block]

    # Time the shift mode: scan_clk selected, clock gates open
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
    estimate_parasitics -placement

    set dbu [$block getDbUnitsPerMicron]
    set trees {core clk_core cfg clk_cfg rd clk_rd}
    set port_pins {}
    set means {}
    set flops [port_flops]
    foreach {name clock} $trees {
        dict set port_pins $name [port_register_pins $clock $flops]
        dict set means $name [scan_clk_mean [dict get $port_pins $name]]
        puts [format "scan_clock: %-8s %3d port registers, scan_clk mean %.3f ns" \
            $clock [llength [dict get $port_pins $name]] [dict get $means $name]]
    }
    set target [tcl::mathfunc::max {*}[dict values $means]]

    set sizes {}
    foreach cell {clkbuf_1 clkdlybuf4s15_1 clkdlybuf4s18_1 clkdlybuf4s25_1 clkdlybuf4s50_1} {
        lappend sizes sky130_fd_sc_hd__$cell
    }
    foreach {name clock} $trees {
        set pins [dict get $port_pins $name]
        set mux [$block findInst u_clock_mux_$name.u_cell]
        lassign [$mux getLocation] mux_x mux_y
        set count 0
        set last ""
        while {[scan_clk_mean $pins] < $target - 0.1} {
            if {$count == 24} {
                error "scan_clock: $clock still [format %.3f [expr {$target - [scan_clk_mean $pins]}]] ns early after 24 cells"
            }
            insert_buffer -load_pins [get_pins u_clock_mux_$name.u_cell/A1] \
                -buffer_cell [lindex $sizes end] -buffer_name scan_clk_delay_$name -net_name scan_clk_delay_$name
            set net [[$mux findITerm A1] getNet]
            set last [[driver $net] getInst]
            $last setLocation $mux_x $mux_y
            $last setPlacementStatus PLACED
            estimate_parasitics -placement
            incr count
        }
        if {$last ne ""} {
            set choice ""
            foreach cell $sizes {
                replace_cell [$last getName] $cell
                estimate_parasitics -placement
                set gap [expr {abs([scan_clk_mean $pins] - $target)}]
                if {$choice eq "" || $gap < [lindex $choice 1]} {
                    set choice [list $cell $gap]
                }
            }
            replace_cell [$last getName] [lindex $choice 0]
            estimate_parasitics -placement
        }
        puts [format "scan_clock: %-8s %2d delay cells, scan_clk mean %.3f ns for %.3f" \
            $clock $count [scan_clk_mean $pins] $target]
    }

    unset_case_analysis [get_ports test_mode]
    unset_case_analysis [get_ports scan_en]
    estimate_parasitics -placement

    # Keep the delay cells as clock cells through repair
    foreach inst [$block getInsts] {
        if {[string match scan_clk_delay_* [$inst getName]]} {
            set_dont_touch [$inst getName]
            [driver_output $inst] setSigType CLOCK
        }
    }
}
