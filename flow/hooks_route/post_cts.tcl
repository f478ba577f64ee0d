# After the clock tree

set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]

# Time the built tree at the slow corner
set ::clock_tree_built 1
read_sdc $::env(ROUTE_SDC_FILE)
estimate_parasitics -placement

source [file join [file dirname [info script]] clock_procs.tcl]

# List the nets of a clock net's buffer tree whose clock is not inverted
proc tree_nets {net} {
    set found {}
    set pending [list [list $net 0]]
    while {[llength $pending] > 0} {
        set pending [lassign $pending entry]
        lassign $entry current inverted
        if {!$inverted} {
            lappend found $current
        }
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {![regexp {^sky130_fd_sc_hd__(clk)?(buf|inv)_[0-9]+$} [$master getName] -> clock kind]} {
                continue
            }
            set output [driver_output [$iterm getInst]]
            if {$output ne "NULL"} {
                lappend pending [list $output [expr {$kind eq "inv" ? !$inverted : $inverted}]]
            }
        }
    }
    return $found
}

# Hang a pin on a net of its own clock tree through a buffer of its own,
# placed at the net's driver. The nets whose arrival, with a buffer, the delay
# behind the pin and the wire, comes nearest the target are tried with each
# buffer size, and the pair measured nearest the target at the observed pin is
# kept. A pin goes on a net directly only within 40 um of its driver: a longer
# wire slows every register on that net. The slowest and fastest sizes count
# 0.02 ns worse, so that the trim after routing can mostly move a group either
# way.
proc hang {iterm candidates observed target behind} {
    lassign [location $iterm] pin_x pin_y
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set ranked {}
    foreach net $candidates {
        set source [driver $net]
        if {$source eq "NULL"} {
            continue
        }
        set arrival [clock_arrival [get_pins [[$source getInst] getName]/[[$source getMTerm] getName]]]
        if {$arrival eq ""} {
            continue
        }
        lassign [location $source] x y
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($::dbu)}]
        set expected [expr {$arrival + $behind + 0.3 + 0.0003 * $distance}]
        lappend ranked [list [expr {abs($target - $expected) + 0.0005 * $distance}] $net $distance $x $y]
    }
    if {[llength $ranked] == 0} {
        error "post_cts: no tree net can clock $pin_name"
    }
    set trials [lrange [lsort -real -index 0 $ranked] 0 3]

    # Put one buffer in front of the pin, then move it from net to net; the
    # pin is also tried on each net directly
    $iterm disconnect
    $iterm connect [lindex $trials 0 1]
    insert_buffer -load_pins [get_pins $pin_name] -buffer_cell [lindex $::hang_cells 0] \
        -buffer_name clock_hang -net_name clock_hang
    set hang_net [$iterm getNet]
    set buffer [[driver $hang_net] getInst]
    set input [$buffer findITerm A]
    set best ""
    foreach trial $trials {
        lassign $trial cost net distance x y
        $input disconnect
        $input connect $net
        $buffer setLocation $x $y
        set cells $::hang_cells
        if {$distance < 40.0} {
            set cells [concat direct $cells]
        }
        foreach cell $cells {
            $iterm disconnect
            if {$cell eq "direct"} {
                $iterm connect $net
            } else {
                $iterm connect $hang_net
                replace_cell [$buffer getName] $cell
            }
            estimate_parasitics -placement
            set arrival [observed_arrival $observed]
            set error [expr {abs($arrival - $target) + 0.00005 * $distance}]
            if {$cell in [list [lindex $::hang_cells 0] [lindex $::hang_cells end]]} {
                set error [expr {$error + 0.02}]
            }
            if {$best eq "" || $error < [lindex $best 0]} {
                set best [list $error $net $distance $x $y $cell $arrival]
            }
        }
    }
    lassign $best error net distance x y cell arrival
    $iterm disconnect
    if {$cell eq "direct"} {
        $input disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $hang_net
        $iterm connect $net
    } else {
        $input disconnect
        $input connect $net
        $iterm connect $hang_net
        $buffer setLocation $x $y
        replace_cell [$buffer getName] $cell
        set_dont_touch [$buffer getName]
        $hang_net setSigType CLOCK
        lappend ::hang_jobs [list [$buffer getName] [lmap pin $observed {get_full_name $pin}]]
    }
    estimate_parasitics -placement
    puts [format "post_cts: %-34s on %-28s %-18s %6.1f um, arrival %.3f ns for %.3f" \
        $pin_name [$net getName] [string range $cell [string length sky130_fd_sc_hd__] end] \
        $distance [observed_arrival $observed] $target]
}

# Balance the region trees of the six-macro derivative
# The builder grows each region's tree alone (flow/cts.tcl), so the regions
# come out at different latencies. Buffers in front of an early region's
# buffer delay it as a whole, the last one sized to the gap, until each region
# meets the latest one on the mean of all its registers, those behind its
# word gates included. A region within 0.1 ns of the latest gets no buffer
# in front, and one more than 0.03 ns early then takes the size of region
# buffer that lands it nearest. On run sixmacro_trial_08's placement the regions came 2.74 to
# 3.18 ns before these buffers (run sixmacro_tree_16).
proc region_pins {net} {
    set pins {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {__s?df} $master]} {
                lappend pins [get_pins [$inst getName]/CLK]
            } elseif {[regexp {^sky130_fd_sc_hd__((clk)?(buf|inv)_[0-9]+|sdlclkp_[0-9]+)$} $master]} {
                set output [driver_output $inst]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            }
        }
    }
    return $pins
}
if {[info exists ::env(CTS_REGIONS)] && $::env(CTS_REGIONS) ne ""} {
    set stream [open [file join $::env(OBJECTS_DIR) clock_regions.txt]]
    set region_list [split [string trim [read $stream]] \n]
    close $stream
    set region_pins {}
    set region_arrivals {}
    foreach entry $region_list {
        lassign $entry name net_name
        set pins [region_pins [$block findNet $net_name]]
        if {[llength $pins] == 0} {
            error "post_cts: region $name clocks no register"
        }
        dict set region_pins $name $pins
        dict set region_arrivals $name [observed_arrival $pins]
    }
    set target [tcl::mathfunc::max {*}[dict values $region_arrivals]]
    foreach entry $region_list {
        set name [lindex $entry 0]
        set pins [dict get $region_pins $name]
        set before [dict get $region_arrivals $name]
        lassign [location [[$block findInst $name] findITerm A]] region_x region_y
        set count 0
        set last ""
        while {[observed_arrival $pins] < $target - 0.1 && $count < 8} {
            set last [insert_buffer -load_pins [get_pins $name/A] -buffer_cell sky130_fd_sc_hd__buf_4 \
                -location [list [expr {double($region_x) / $::dbu}] [expr {double($region_y) / $::dbu + 5 * ($count + 1)}]] \
                -buffer_name clock_region_delay -net_name clock_region_delay]
            estimate_parasitics -placement
            incr count
        }
        if {$count > 0} {
            set choice ""
            foreach cell {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_16} {
                replace_cell [get_full_name $last] $cell
                estimate_parasitics -placement
                set gap [expr {abs([observed_arrival $pins] - $target)}]
                if {$choice eq "" || $gap < [lindex $choice 1]} {
                    set choice [list $cell $gap]
                }
            }
            replace_cell [get_full_name $last] [lindex $choice 0]
            estimate_parasitics -placement
        } elseif {$before < $target - 0.03} {
            set choice ""
            foreach cell {sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_16} {
                replace_cell $name $cell
                estimate_parasitics -placement
                set gap [expr {abs([observed_arrival $pins] - $target)}]
                if {$choice eq "" || $gap < [lindex $choice 1]} {
                    set choice [list $cell $gap]
                }
            }
            replace_cell $name [lindex $choice 0]
            estimate_parasitics -placement
        }
        puts [format "post_cts: %s, %d registers, %.3f ns, after %d buffers %.3f ns for %.3f" \
            $name [llength $pins] $before $count [observed_arrival $pins] $target]
    }
    foreach buffer [$block getInsts] {
        if {[regexp {^clock_region_([0-9]+|delay.*)$} [$buffer getName]]} {
            set_dont_touch [$buffer getName]
            [driver_output $buffer] setSigType CLOCK
        }
    }
}

# Hang the word gates of the low-power revision, which alone sets WORD_GATE_CELLS
if {[info exists ::env(WORD_GATE_CELLS)] && $::env(WORD_GATE_CELLS) ne ""} {
    source [file join [file dirname [info script]] word_gates.tcl]
}

# Balance each large gated branch against the rest of clk_core
# In the 100 MHz grade the tree below the centre buffer is built without a
# look at the data paths and comes out about 0.4 ns later than the dump gate's
# branch beside it, which then pulls the skew of the unscheduled registers to
# the limit. Buffers in front of the gate delay the branch as a whole, the
# last one sized to the gap. CTS_BALANCE_GATES turns this on.
if {[info exists ::env(CTS_BALANCE_GATES)] && $::env(CTS_BALANCE_GATES)} {
    foreach inst [$block getInsts] {
        set output [$inst findITerm GCLK]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        set branch {}
        foreach net [tree_nets [$output getNet]] {
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {__s?df} [[[$iterm getInst] getMaster] getName]]} {
                    lappend branch [get_pins [[$iterm getInst] getName]/CLK]
                }
            }
        }
        if {[llength $branch] <= 64} {
            continue
        }
        set gate_name [$inst getName]
        lassign [location [$inst findITerm CLK]] gate_x gate_y
        set target [mean_arrival clk_core]
        set count 0
        set last ""
        while {[observed_arrival $branch] < $target - 0.1 && $count < 8} {
            set last [insert_buffer -load_pins [get_pins $gate_name/CLK] -buffer_cell sky130_fd_sc_hd__buf_4 \
                -location [list [expr {double($gate_x) / $::dbu}] [expr {double($gate_y) / $::dbu + 5 * ($count + 1)}]] \
                -buffer_name clock_gate_delay -net_name clock_gate_delay]
            estimate_parasitics -placement
            set target [mean_arrival clk_core]
            incr count
        }
        if {$count > 0} {
            set choice ""
            foreach cell {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_8} {
                replace_cell [get_full_name $last] $cell
                estimate_parasitics -placement
                set gap [expr {abs([observed_arrival $branch] - [mean_arrival clk_core])}]
                if {$choice eq "" || $gap < [lindex $choice 1]} {
                    set choice [list $cell $gap]
                }
            }
            replace_cell [get_full_name $last] [lindex $choice 0]
            estimate_parasitics -placement
        }
        foreach buffer [$block getInsts] {
            if {[string match clock_gate_delay* [$buffer getName]]} {
                set_dont_touch [$buffer getName]
                [driver_output $buffer] setSigType CLOCK
            }
        }
        puts [format "post_cts: %s branch of %d registers at %.3f ns after %d buffers, clk_core %.3f ns" \
            $gate_name [llength $branch] [observed_arrival $branch] $count [mean_arrival clk_core]]
    }
}

# Read the macro clock pins and their nets from before the tree
set ::hang_jobs {}
set stream [open [file join $::env(OBJECTS_DIR) macro_clock_pins.txt]]
set pin_list [split [string trim [read $stream]] \n]
close $stream
set core_mean [mean_arrival clk_core]
puts [format "post_cts: mean clk_core arrival at the registers %.3f ns" $core_mean]

# Find the root of the clk_core tree, the net that the F1 to F4 pins were on
set core_root ""
foreach entry $pin_list {
    set net [$block findNet [lindex $entry 2]]
    if {![regexp {lclkp} [[[[driver $net] getInst] getMaster] getName]]} {
        set core_root $net
    }
}

# Put each accumulator write pin back on its gate
foreach entry $pin_list {
    lassign $entry inst_name pin net_name
    set net [$block findNet $net_name]
    if {$pin eq "clk0" && [[driver $net] getInst] ne "NULL"
            && [regexp {lclkp} [[[[driver $net] getInst] getMaster] getName]]} {
        [[$block findInst $inst_name] findITerm $pin] connect $net
    }
}
estimate_parasitics -placement

# Hang each read gate so that its capture registers meet the mean
foreach entry $pin_list {
    lassign $entry inst_name pin net_name
    set gate [[driver [$block findNet $net_name]] getInst]
    if {$pin ne "clk1" || ![regexp {lclkp} [[$gate getMaster] getName]]} {
        continue
    }
    set captured {}
    foreach net [tree_nets [$block findNet $net_name]] {
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {__s?df} [[[$iterm getInst] getMaster] getName]]} {
                lappend captured [get_pins [[$iterm getInst] getName]/CLK]
            }
        }
    }
    set delay [expr {[observed_arrival $captured] - [clock_arrival [get_pins [$gate getName]/CLK]]}]
    hang [$gate findITerm CLK] [tree_nets $core_root] $captured $core_mean $delay
}

# Hang the other SRAM pins on their own trees, the read pins of the
# accumulator macros behind their gates
# HANG_EARLY_NS, set only in the area-reduced derivative, aims F1 to F4's
# pins that much before the mean, since the trim after routing can slow a pin
# by its size but speed it only by moving it up the tree. On the derivative's
# tree of the mended FIFO, those macro clock pins came out of routing 0.11 to
# 0.38 ns late at ss, past what the fastest size could take back (run
# compact_route_15). Aimed early too, the accumulator read pins came out
# early, and the delays that the trim put in front took them late (run
# compact_route_20).
foreach entry $pin_list {
    lassign $entry inst_name pin net_name
    set iterm [[$block findInst $inst_name] findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        continue
    }
    set sram_target $core_mean
    if {[info exists ::env(HANG_EARLY_NS)] && $::env(HANG_EARLY_NS) ne "" && [string match u_fft64.* $inst_name]} {
        set sram_target [expr {$core_mean - $::env(HANG_EARLY_NS)}]
    }
    hang $iterm [tree_nets [$block findNet $net_name]] [get_pins $inst_name/$pin] $sram_target 0.0
}

# Hang each write gate early by its own delay
# WRITE_GATE_BUFFER_UM, set only in the area-reduced derivative, puts a clock
# buffer beside a write gate that lies further than that from its macro's clk0
# pin, to drive the wire. The placer put AO0's gate 700 um from the pin, and
# the gate's output broke the slew and capacitance limits at ss (run
# compact_signoff_01). Moving the gate beside the pin after detailed placement
# changed the tree and the repairs enough that global routing overflowed by a
# track at AE1's west corner (runs compact_route_05 and compact_route_06).
# The hang below takes the buffer's delay into the gate's own.
foreach entry $pin_list {
    lassign $entry inst_name pin net_name
    set gate_output [driver [$block findNet $net_name]]
    set gate [$gate_output getInst]
    if {$pin ne "clk0" || ![regexp {lclkp} [[$gate getMaster] getName]]} {
        continue
    }
    if {[info exists ::env(WRITE_GATE_BUFFER_UM)] && $::env(WRITE_GATE_BUFFER_UM) ne ""} {
        lassign [location [[$block findInst $inst_name] findITerm $pin]] pin_x pin_y
        lassign [location $gate_output] gate_x gate_y
        set distance [expr {(abs($gate_x - $pin_x) + abs($gate_y - $pin_y)) / double($::dbu)}]
        if {$distance > $::env(WRITE_GATE_BUFFER_UM)} {
            set buffer [insert_buffer -load_pins [get_pins $inst_name/$pin] -buffer_cell sky130_fd_sc_hd__clkbuf_8 \
                -location [list [expr {double($gate_x) / $::dbu}] [expr {double($gate_y) / $::dbu}]] \
                -buffer_name clock_write_drive -net_name clock_write_drive]
            set buffer_name [get_full_name $buffer]
            set_dont_touch $buffer_name
            [driver_output [$block findInst $buffer_name]] setSigType CLOCK
            estimate_parasitics -placement
            puts [format "post_cts: %s drives %s/%s, %.1f um from %s" $buffer_name $inst_name $pin $distance \
                [$gate getName]]
        }
    }
    set clock_input [$gate findITerm CLK]
    set delay [expr {[clock_arrival [get_pins $inst_name/$pin]] \
        - [clock_arrival [get_pins [$gate getName]/CLK]]}]
    hang $clock_input [tree_nets $core_root] \
        [get_pins $inst_name/$pin] $core_mean $delay
}

# Keep the hang buffers and what each clocks, for the trim after routing
set stream [open [file join $::env(OBJECTS_DIR) clock_hangs.txt] w]
puts $stream [join $::hang_jobs \n]
close $stream

# Balance clk_cfg to clk_core
# Their crossings are timed, and the smaller tree comes out early. Buffers at
# the root of clk_cfg delay it as a whole, the last one sized to the gap.
set core_mean [mean_arrival clk_core]
set cfg_root [[[$block findInst u_clock_mux_cfg.u_cell] findITerm X] getNet]
lassign [location [[$block findInst u_clock_mux_cfg.u_cell] findITerm X]] root_x root_y
set count 0
while {[mean_arrival clk_cfg] < $core_mean - 0.1 && $count < 12} {
    set last [insert_buffer -net [$cfg_root getName] -buffer_cell sky130_fd_sc_hd__buf_4 \
        -location [list [expr {double($root_x) / $::dbu}] [expr {double($root_y) / $::dbu - 5 * $count}]] \
        -buffer_name clock_cfg_delay -net_name clock_cfg_delay]
    estimate_parasitics -placement
    incr count
}
if {$count > 0} {
    set choice ""
    foreach cell {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_8} {
        replace_cell [get_full_name $last] $cell
        estimate_parasitics -placement
        set gap [expr {abs([mean_arrival clk_cfg] - $core_mean)}]
        if {$choice eq "" || $gap < [lindex $choice 1]} {
            set choice [list $cell $gap]
        }
    }
    replace_cell [get_full_name $last] [lindex $choice 0]
    estimate_parasitics -placement
}
foreach inst [$block getInsts] {
    if {[string match clock_cfg_delay* [$inst getName]]} {
        set_dont_touch [$inst getName]
        [driver_output $inst] setSigType CLOCK
    }
}
puts [format "post_cts: clk_cfg mean arrival %.3f ns after %d buffers, clk_core %.3f ns" \
    [mean_arrival clk_cfg] $count $core_mean]

# Balance scan_clk at the clock multiplexers for the shift mode
source [file join [file dirname [info script]] scan_clock.tcl]
balance_scan_clock

# Read the constraints again, so that port budgets follow the finished tree
read_sdc $::env(ROUTE_SDC_FILE)
estimate_parasitics -placement
puts [format "post_cts: mean clk_core arrival %.3f ns before repair" [mean_arrival clk_core]]

# Keep the tree as built and trimmed through timing repair, which would
# otherwise resize its buffers like any others
set kept 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set source [driver $net]
    if {$source ne "NULL" && ![[$source getInst] isDoNotTouch]} {
        set_dont_touch [[$source getInst] getName]
        incr kept
    }
}
puts "post_cts: $kept clock tree cells kept from repair"

# Repair setup and hold at both corners
repair_timing_helper

puts [format "post_cts: mean clk_core arrival %.3f ns after repair" [mean_arrival clk_core]]

# Legalize the new cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts [format "post_cts: mean clk_core arrival %.3f ns after legalization" [mean_arrival clk_core]]

source [file join [file dirname [info script]] stage_report.tcl]
stage_report 4_cts

# Save the design as DEF
write_def [file join $::env(RESULTS_DIR) 4_1_cts.def]
