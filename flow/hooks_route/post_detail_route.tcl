# After detailed route

source [file join [file dirname [info script]] clock_procs.tcl]
set block [ord::get_db_block]

# Trim the hang buffers on extracted parasitics at the slow corner
# Before routing, the gated read branches came out up to 0.15 ns late at the
# slow corner. Each buffer of a group that routing moved more than 0.05 ns off
# the mean takes the size that lands its group nearest the mean, and only the
# nets at resized buffers are routed again. Routing them again moves the
# groups a little once more, so the trim repeats, up to four rounds, until no
# buffer changes. A group that is late even at the fastest size takes its
# clock from one buffer further up the tree. The groups are measured on the
# routed design written as DEF and read back in a session of its own
# (trim_view.tcl) in the open tool, since that is how the skew report and
# sign-off read it: measured on the database, or extracted by the layout
# tool, long branches came out up to 0.19 ns apart.
set jobs_file [file join $::env(OBJECTS_DIR) clock_hangs.txt]
set stream [open $jobs_file]
set jobs [split [string trim [read $stream]] \n]
close $stream
set ::env(TRIM_LEFS) [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
set ::env(TRIM_SDC) $::env(ROUTE_SDC_FILE)
set ::env(TRIM_JOBS) $jobs_file

# The area-reduced derivative sets TRIM_READ_LEAVES, and the leaf buffers of
# the tree that clock the read registers of F1 to F4 are then trimmed too,
# each judged by the group's registers that it clocks. Those registers hang on
# the tree's own leaves, not behind a buffer of the project's, and F3r's
# earliest register came out 0.177 ns early at ss (run compact_route_09),
# over the 0.15 ns limit; in run compact_route_04 it was 0.138 ns.
#
# TRIM_SKIP_READ_LEAVES, for the six-macro derivative, leaves those leaves as
# routed. Sized up, F1's leaves loaded the small buffers above them, a leaf
# moved at its fastest size loaded the level above that, and F1r ended
# 0.494 ns late (run sixmacro_tree_01). With moves of late jobs, F2's leaves
# left a leaf of two other registers alone on a long buf_12 net, at 3.720 ns
# (run sixmacro_trial_07). Left as routed, F1r and F2r came to +0.133 and
# +0.143 ns at ss (run sixmacro_tree_02).
set leaf_jobs [dict create]
if {[info exists ::env(TRIM_READ_LEAVES)] && $::env(TRIM_READ_LEAVES)
        && !([info exists ::env(TRIM_SKIP_READ_LEAVES)] && $::env(TRIM_SKIP_READ_LEAVES))} {
    set leaves [dict create]
    # The six-macro derivative names F1 and F2 alone in TRIM_READ_MACROS
    set read_macros {f1 f2 f3 f4}
    if {[info exists ::env(TRIM_READ_MACROS)] && $::env(TRIM_READ_MACROS) ne ""} {
        set read_macros $::env(TRIM_READ_MACROS)
    }
    foreach macro $read_macros {
        set found 0
        foreach inst [$block getInsts] {
            set name [string map {\\ {}} [$inst getName]]
            if {![string match "u_fft64.u_$macro.*" $name] || [string match "*.u_macro" $name]} {
                continue
            }
            set clock [$inst findITerm CLK]
            if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
                continue
            }
            # The builder may end a branch on an inverter, which then keeps to
            # inverters when it is sized (run compact_route_14)
            set source [driver [$clock getNet]]
            if {$source eq "NULL"
                    || ![regexp {^sky130_fd_sc_hd__(clk)?(buf|inv)_[0-9]+$} [[[$source getInst] getMaster] getName]]} {
                error "post_detail_route: the clock of $name comes from no buffer or inverter"
            }
            dict lappend leaves [[$source getInst] getName] $name/CLK
            dict set leaf_macro [[$source getInst] getName] $macro
            incr found
        }
        if {$found == 0} {
            error "post_detail_route: no read registers of $macro found"
        }
    }
    dict for {leaf pins} $leaves {
        lappend jobs [list $leaf $pins]
        dict set leaf_jobs $leaf 1
    }
    puts "post_detail_route: [dict size $leaves] leaf buffers of the read registers of F1 to F4 trimmed too"

    # The area-reduced derivative sets TRIM_READ_BRANCHES, and a buffer of
    # the tree that drives read leaves of one macro alone is then trimmed
    # too, judged by all their registers. F4's four read leaves hang on a
    # buf_4 whose output slew is 0.5 ns at ss, and they stayed 0.17 to
    # 0.18 ns late at every size for six rounds (run compact_route_22).
    if {[info exists ::env(TRIM_READ_BRANCHES)] && $::env(TRIM_READ_BRANCHES)} {
        set branch_jobs 0
        set seen [dict create]
        dict for {leaf pins} $leaves {
            set source [driver [[[$block findInst $leaf] findITerm A] getNet]]
            if {$source eq "NULL"} {
                continue
            }
            set branch [$source getInst]
            if {[dict exists $seen [$branch getName]]
                    || ![regexp {^sky130_fd_sc_hd__(clk)?buf_[0-9]+$} [[$branch getMaster] getName]]} {
                continue
            }
            dict set seen [$branch getName] 1
            set below {}
            set alone 1
            foreach iterm [[driver_output $branch] getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set load [[$iterm getInst] getName]
                if {![dict exists $leaves $load]
                        || [dict get $leaf_macro $load] ne [dict get $leaf_macro $leaf]} {
                    set alone 0
                    break
                }
                lappend below {*}[dict get $leaves $load]
            }
            if {$alone} {
                lappend jobs [list [$branch getName] $below]
                incr branch_jobs
            }
        }
        puts "post_detail_route: $branch_jobs branch buffers of read leaves trimmed too"
    }
}

# The low-power revision sets TRIM_LOOP_BRANCHES, and the buffers of the tree
# one level above the leaves of the accumulate loop registers are then
# trimmed too, each judged by the loop registers below it. The builder put
# buf_2 and buf_4 there, over 400 to 500 um wires from the level above, and
# on extracted parasitics the loop groups came out 0.18 ns late at ss (run
# lp_route_01). Trimming the leaves themselves made it worse (run
# lp_route_02), because each larger leaf slows the small buffer above it and
# every other leaf on that buffer.
if {[info exists ::env(TRIM_LOOP_BRANCHES)] && $::env(TRIM_LOOP_BRANCHES)} {
    set branches [dict create]
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {![string match u_accum.u_even.* $name] && ![string match u_accum.u_odd.* $name]} {
            continue
        }
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
            continue
        }
        set leaf [driver [$clock getNet]]
        set branch "NULL"
        if {$leaf ne "NULL"} {
            set branch [driver [[[$leaf getInst] findITerm A] getNet]]
        }
        if {$branch eq "NULL"
                || ![regexp {^sky130_fd_sc_hd__(clk)?buf_[0-9]+$} [[[$branch getInst] getMaster] getName]]} {
            error "post_detail_route: the clock of $name comes from no buffer two levels up"
        }
        dict lappend branches [[$branch getInst] getName] $name/CLK
    }
    if {[dict size $branches] == 0} {
        error "post_detail_route: no accumulate loop registers found"
    }
    dict for {branch pins} $branches {
        lappend jobs [list $branch $pins]
    }
    puts "post_detail_route: [dict size $branches] branch buffers of the accumulate loop registers trimmed too"
}
# The six-macro derivative sets CTS_REGIONS, and the last buffer in front of
# each region's buffer (flow/cts.tcl, post_cts) is then trimmed too, judged by
# up to 64 of the registers below the region, spread over it. The regions
# were balanced to 0.03 ns on placement estimates, and routed they came out
# 0.157 ns apart, the memory slots latest (run sixmacro_tree_15). A region
# with no buffer in front of its own, the latest on the estimates, is left.
if {[info exists ::env(CTS_REGIONS)] && $::env(CTS_REGIONS) ne ""} {
    set stream [open [file join $::env(OBJECTS_DIR) clock_regions.txt]]
    set region_list [split [string trim [read $stream]] \n]
    close $stream
    set region_jobs 0
    foreach entry $region_list {
        lassign $entry region_name net_name
        set region [$block findInst $region_name]
        if {$region eq "NULL"} {
            error "post_detail_route: region buffer $region_name is gone"
        }
        set source [driver [[$region findITerm A] getNet]]
        if {$source eq "NULL" || ![string match clock_region_delay* [[$source getInst] getName]]} {
            continue
        }
        set registers {}
        set pending [list [$block findNet $net_name]]
        while {[llength $pending] > 0} {
            set pending [lassign $pending net]
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {__s?df} $master]} {
                    lappend registers [string map {\\ {}} [$inst getName]]/CLK
                } elseif {[regexp {^sky130_fd_sc_hd__((clk)?(buf|inv)_[0-9]+|sdlclkp_[0-9]+)$} $master]} {
                    set output [driver_output $inst]
                    if {$output ne "NULL"} {
                        lappend pending $output
                    }
                }
            }
        }
        if {[llength $registers] == 0} {
            error "post_detail_route: region $region_name clocks no register"
        }
        set step [expr {max(1, [llength $registers] / 64)}]
        set sample {}
        for {set index 0} {$index < [llength $registers]} {incr index $step} {
            lappend sample [lindex $registers $index]
        }
        lappend jobs [list [[$source getInst] getName] $sample]
        incr region_jobs
    }
    puts "post_detail_route: $region_jobs region delay buffers trimmed too"
}
if {[llength $jobs] > 0 && ([dict size $leaf_jobs] > 0 || [info exists branches] || [info exists region_jobs])} {
    set ::env(TRIM_JOBS) [file join $::env(OBJECTS_DIR) clock_trim_jobs.txt]
    set stream [open $::env(TRIM_JOBS) w]
    puts $stream [join $jobs \n]
    close $stream
}

# The area-reduced derivative sets TRIM_FAST_RULES, and its groups are then
# measured at the fast corner too, in a session of their own, and each size is
# judged by the larger of its two offsets. Its gated read branches came out
# 0.1 ns early at the fast corner once trimmed at the slow one alone, and
# AE1r's earliest member 0.158 ns off its plan (run compact_route_03).
set corners [list slow]
if {[info exists ::env(TRIM_FAST_RULES)] && $::env(TRIM_FAST_RULES) ne ""} {
    lappend corners fast
}
# The area-reduced derivative sets TRIM_MAX_SLEW_NS, and a leaf buffer then
# takes no size whose worst slew at ss at its registers exceeds it. Sign-off
# holds register clock pins to 150 ps at tt, and the registers of a leaf,
# which lie together, read 1.6 times their tt slew at ss. Trimmed without the
# bound, F3's leaf buffer of twelve registers went to clkbuf_4, at 0.213 ns
# at tt and 0.341 ns at ss (run compact_signoff_02). A leaf still more than
# 0.05 ns early at the slowest size within the bound gets a clkbuf_1 in
# front of its input, which drives that input alone, and the next round
# sizes the leaf again. The hang buffers drive one distant pin each, whose
# slew is the wire's, and keep the trim as it was.
set slew_bound [expr {[info exists ::env(TRIM_MAX_SLEW_NS)] ? $::env(TRIM_MAX_SLEW_NS) : ""}]
set delayed [dict create]
set moved_jobs [dict create]

# Arrival of the rising clk_core edge at a pin, of either sense
proc pin_clock_time {pin} {
    sta::with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
    if {![regexp {\(clk_core \^\) r (\S+):(\S+) f (\S+):(\S+)} $text -> rise_early rise_late fall_early fall_late]} {
        return ""
    }
    foreach {early late} [list $rise_early $rise_late $fall_early $fall_late] {
        if {[string is double -strict $early] && [string is double -strict $late]} {
            return [expr {($early + $late) / 2.0}]
        }
    }
    return ""
}
set trim_script [file join [file dirname [info script]] trim_view.tcl]
set slow_libs $::env(SLOW_LIB_FILES)
# The low-power revision sets TRIM_ROUNDS to 6 and TRIM_MOVE_LATE, and a job
# then also moves up the tree when it is still more than 0.05 ns late and no
# other size serves it better. A larger branch buffer slows the buf_2 above it, so the best size
# of a late loop branch was often not the fastest one, and F3's leaf of four
# read registers, 340 um from its buf_12, stayed 0.151 ns late at buf_8 for
# three rounds (run lp_route_03). The area-reduced derivative sets
# TRIM_ROUNDS to 6 too: in run compact_route_21 four of its jobs still changed
# size in the fourth and last round.
set rounds [expr {[info exists ::env(TRIM_ROUNDS)] && $::env(TRIM_ROUNDS) ne "" ? $::env(TRIM_ROUNDS) : 4}]
set move_late [expr {[info exists ::env(TRIM_MOVE_LATE)] && $::env(TRIM_MOVE_LATE)}]
for {set round 1} {$round <= $rounds} {incr round} {
    set ::env(TRIM_DEF) [file join $::env(OBJECTS_DIR) 5_2_route_trim_$round.def]
    write_def $::env(TRIM_DEF)
    set measured [dict create]
    set slews [dict create]
    foreach corner $corners {
        set suffix [expr {$corner eq "slow" ? "" : "_$corner"}]
        set ::env(TRIM_OUT) [file join $::env(OBJECTS_DIR) 5_2_route_trim_$round$suffix.txt]
        set ::env(TRIM_LIBS) [expr {$corner eq "slow" ? $slow_libs : $::env(FAST_LIB_FILES)}]
        set ::env(TRIM_RULES) [expr {$corner eq "slow" ? $::env(ROUTE_RCX_SLOW) : $::env(TRIM_FAST_RULES)}]
        set log [file join $::env(LOG_DIR) 5_2_route_trim_$round$suffix.log]
        if {[catch {exec $::env(TRIM_VIEWER) -exit -no_init -threads $::env(NUM_CORES) $trim_script > $log 2>@1}]} {
            error "post_detail_route: the trim measurement failed, see $log"
        }
        set stream [open $::env(TRIM_OUT)]
        foreach line [split [string trim [read $stream]] \n] {
            lassign $line name cell offset slew
            if {$corner eq "slow"} {
                dict set slews $name $cell $slew
            }
            if {$corner eq "slow" || ![dict exists $measured $name $cell]
                    || abs($offset) > abs([dict get $measured $name $cell])} {
                dict set measured $name $cell $offset
            }
        }
        close $stream
    }

    set resized {}
    set moved_onto [dict create]
    foreach job $jobs {
        lassign $job buffer_name pin_names
        if {![dict exists $measured $buffer_name current]} {
            error "post_detail_route: $buffer_name was not measured"
        }
        set before [dict get $measured $buffer_name current]
        set bounded [expr {$slew_bound ne "" && [dict exists $leaf_jobs $buffer_name]}]
        set too_slow [expr {$bounded && [dict get $slews $buffer_name current] > $slew_bound}]
        if {abs($before) <= 0.05 && !$too_slow} {
            continue
        }
        set buffer [$block findInst $buffer_name]
        set original [[$buffer getMaster] getName]
        unset_dont_touch $buffer_name
        set choice [list $original [expr {$too_slow ? 1e9 : $before}]]
        set sizes [trim_cells $original]
        foreach cell $sizes {
            set offset [dict get $measured $buffer_name $cell]
            if {$bounded && [dict get $slews $buffer_name $cell] > $slew_bound} {
                continue
            }
            if {abs($offset) < abs([lindex $choice 1])} {
                set choice [list $cell $offset]
            }
        }
        if {[lindex $choice 1] == 1e9} {
            puts "post_detail_route: round $round $buffer_name keeps $original, no size within the slew bound"
            set choice [list $original $before]
        }
        replace_cell $buffer_name [lindex $choice 0]
        set_dont_touch $buffer_name
        puts [format "post_detail_route: round %d %-20s %-28s %-28s offset %+.3f to %+.3f ns" $round \
            $buffer_name $original [lindex $choice 0] $before [lindex $choice 1]]
        if {[lindex $choice 0] ne $original} {
            lappend resized $buffer
        }
        # Where late jobs move, a job that moved up the tree and came out
        # early at every size takes the delay too: in the area-reduced
        # derivative AE0's write clock moved onto the north feed and came
        # out 0.42 ns early (run compact_route_17)
        # TRIM_DELAY_EARLY, set in the area-reduced derivative and the
        # low-power revision, gives the delay to any job still early at its
        # best size: the revision's read gates of AE0 and AE1 came out about
        # 0.2 ns early at ss and ff at every size (run lp_route_08), and the
        # derivative's F1 write clock, hung early, 0.27 ns early at the
        # slowest (run compact_route_19).
        # TRIM_DELAY_BEYOND_NS, set in the area-reduced derivative, gives
        # the delay only to a job earlier than that at its best size and in
        # a round that another follows, and takes a delay out again from a
        # job that is then more than 0.10 ns late at its best size. The
        # clkbuf_1 in front of a hang buffer added 0.6 ns there: given to
        # ten jobs 0.07 to 0.13 ns early in the first round, it left AO0's
        # read pin 0.59 ns late at every size, and given in the last round
        # to AE1's read pin, 0.12 ns early, 0.51 ns late (run
        # compact_route_21).
        set delay_early [expr {[info exists ::env(TRIM_DELAY_EARLY)] && $::env(TRIM_DELAY_EARLY)}]
        set delay_beyond 0.05
        set delay_guarded [expr {[info exists ::env(TRIM_DELAY_BEYOND_NS)] && $::env(TRIM_DELAY_BEYOND_NS) ne ""}]
        if {$delay_guarded} {
            set delay_beyond $::env(TRIM_DELAY_BEYOND_NS)
        }
        if {($bounded || $delay_early || ($move_late && [dict exists $moved_jobs $buffer_name]))
                && [lindex $choice 1] < -$delay_beyond
                && !($delay_guarded && $round == $rounds)
                && ![dict exists $delayed $buffer_name]} {
            dict set delayed $buffer_name $round
            if {$buffer ni $resized} {
                lappend resized $buffer
            }
        }
        set ahead_inst [driver [[$buffer findITerm A] getNet]]
        if {$delay_guarded && [lindex $choice 1] > 0.10 && $ahead_inst ne "NULL"
                && [string match clock_leaf_delay* [[$ahead_inst getInst] getName]]} {
            set delay_inst [$ahead_inst getInst]
            set delay_net [[$buffer findITerm A] getNet]
            set feed [[$delay_inst findITerm A] getNet]
            unset_dont_touch $buffer_name
            unset_dont_touch [$delay_inst getName]
            [$buffer findITerm A] disconnect
            odb::dbInst_destroy $delay_inst
            odb::dbNet_destroy $delay_net
            [$buffer findITerm A] connect $feed
            set_dont_touch $buffer_name
            if {[$feed getWire] ne "NULL"} {
                odb::dbWire_destroy [$feed getWire]
            }
            puts "post_detail_route: round $round the delay in front of $buffer_name taken out"
            if {$buffer ni $resized} {
                lappend resized $buffer
            }
            # Its place in the job list is judged afresh next round
            continue
        }

        # A group still late at the fastest size moves up the tree: the
        # buffer takes its input from the net ahead of the buffer that drove
        # it, which that net already reaches, and the next round sizes it
        set input [$buffer findITerm A]
        set source [driver [$input getNet]]
        set stuck [expr {$move_late && [lindex $choice 0] eq $original}]
        # In the six-macro derivative (CTS_REGIONS) a job never moves onto
        # the net that the clock mux drives: a hang buffer moved there drew a
        # 1,300 um wire from the mux, whose slew went to 0.77 ns, and every
        # register came 0.65 ns later (run sixmacro_trial_10)
        set onto_root 0
        if {[info exists ::env(CTS_REGIONS)] && $::env(CTS_REGIONS) ne "" && $source ne "NULL"
                && [[$source getInst] findITerm A] ne "NULL"} {
            set above [driver [[[$source getInst] findITerm A] getNet]]
            set onto_root [expr {$above eq "NULL"
                || [regexp {^sky130_fd_sc_hd__mux} [[[$above getInst] getMaster] getName]]}]
        }
        # Where late jobs move (TRIM_MOVE_LATE), a job moves only when more
        # than 0.10 ns late, and only one job a round moves onto any one
        # net. Moved at 0.05 ns, four leaves of the revision's read registers
        # went onto one net in one round, which then made each of them 0.2
        # to 0.5 ns later, and they went on up the tree round after round
        # (run lp_route_06).
        set parent NULL
        if {$source ne "NULL" && [[$source getInst] findITerm A] ne "NULL"} {
            set parent [[[$source getInst] findITerm A] getNet]
        }
        if {$move_late} {
            set may_move [expr {[lindex $choice 1] > 0.10 && $parent ne "NULL"
                && ![dict exists $moved_onto [$parent getName]]}]
        } else {
            set may_move [expr {[lindex $choice 1] > 0.05 && $parent ne "NULL"}]
        }
        # There it also moves only when the stage that it skips takes less
        # than twice its lateness, so that it lands nearer its plan than it
        # stands: AE0's write clock, 0.12 ns late, skipped a junction buffer
        # of 0.5 ns and came out 0.42 ns early (run compact_route_17)
        if {$may_move && $move_late} {
            set here [pin_clock_time [get_full_name [get_pins $buffer_name/A]]]
            set ahead [pin_clock_time "[[$source getInst] getName]/A"]
            if {$here ne "" && $ahead ne "" && $here - $ahead >= 2.0 * [lindex $choice 1]} {
                set may_move 0
                puts [format "post_detail_route: round %d %s stays, the stage ahead takes %.3f ns" $round \
                    $buffer_name [expr {$here - $ahead}]]
            }
        }
        if {$may_move && ([lindex $choice 0] eq [lindex $sizes end] || $stuck)
                && !$onto_root
                && [regexp {^sky130_fd_sc_hd__(clk)?buf_[0-9]+$} [[[$source getInst] getMaster] getName]]} {
            dict set moved_onto [$parent getName] 1
            dict set moved_jobs $buffer_name 1
            set old_net [$input getNet]
            unset_dont_touch $buffer_name
            $input disconnect
            $input connect $parent
            set_dont_touch $buffer_name
            foreach net [list $old_net $parent] {
                if {[$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
            }
            puts "post_detail_route: round $round $buffer_name moves from [$old_net getName] to [$parent getName]"

            # Remove the buffer left behind without loads, as the last
            # move can leave a delay in front of a leaf or a branch buffer
            set left 0
            foreach iterm [$old_net getITerms] {
                if {![$iterm isOutputSignal]} {
                    incr left
                }
            }
            set job_names [lmap entry $jobs {lindex $entry 0}]
            if {$left == 0 && $move_late && [[$source getInst] getName] ni $job_names} {
                set idle [$source getInst]
                puts "post_detail_route: round $round [$idle getName] removed, it drives nothing"
                unset_dont_touch [$idle getName]
                odb::dbInst_destroy $idle
                odb::dbNet_destroy $old_net
            }
            if {$buffer ni $resized} {
                lappend resized $buffer
            }
        } elseif {$may_move && $move_late && ([lindex $choice 0] eq [lindex $sizes end] || $stuck)
                && !$onto_root && [lindex $sizes end] eq [lindex $::hang_cells end]
                && [regexp {^sky130_fd_sc_hd__(clk)?inv_[0-9]+$} [[[$source getInst] getMaster] getName]]} {
            dict set moved_onto [$parent getName] 1
            dict set moved_jobs $buffer_name 1
            # Where late jobs move, a late buffer whose net an inverter
            # drives gives way to an inverter of its own on the net ahead of
            # that inverter, which keeps its polarity and skips a stage. The builder's inverter
            # leaves put F1 to F4's macro clock pins up to 0.39 ns late at
            # the fastest buffer in the area-reduced derivative (run
            # compact_route_15).
            set old_net [$input getNet]
            set output_net [driver_output $buffer]
            set location [$buffer getLocation]
            set inverter_cell [lindex $::leaf_inverters end]
            unset_dont_touch $buffer_name
            set resized [lsearch -all -inline -not -exact $resized $buffer]
            odb::dbInst_destroy $buffer
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $inverter_cell] $buffer_name]
            $buffer setLocation {*}$location
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect $parent
            [$buffer findITerm Y] connect $output_net
            set_dont_touch $buffer_name
            foreach net [list $old_net $parent $output_net] {
                if {[$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
            }
            puts "post_detail_route: round $round $buffer_name becomes $inverter_cell on [$parent getName],\
                ahead of [[$source getInst] getName]"
            lappend resized $buffer
        }
    }
    if {[llength $resized] == 0} {
        break
    }

    # Put the delay in front of each leaf that is still early, then route the
    # nets at the resized and new buffers again
    global_route -start_incremental
    dict for {buffer_name delay_round} $delayed {
        if {$delay_round != $round} {
            continue
        }
        set buffer [$block findInst $buffer_name]
        lassign [location [$buffer findITerm A]] x y
        unset_dont_touch $buffer_name
        set delay [insert_buffer -load_pins [get_pins $buffer_name/A] -buffer_cell sky130_fd_sc_hd__clkbuf_1 \
            -location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]] \
            -buffer_name clock_leaf_delay -net_name clock_leaf_delay]
        set_dont_touch $buffer_name
        set delay_name [get_full_name $delay]
        set_dont_touch $delay_name
        set delay_inst [$block findInst $delay_name]
        [driver_output $delay_inst] setSigType CLOCK
        lappend resized $delay_inst
        puts "post_detail_route: round $round $delay_name (clkbuf_1) in front of $buffer_name"
    }
    detailed_placement
    foreach buffer $resized {
        foreach iterm [$buffer getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    global_route -end_incremental
    detailed_route {*}$::all_args
}

# Save the design as DEF
write_def [file join $::env(RESULTS_DIR) 5_2_route.def]
