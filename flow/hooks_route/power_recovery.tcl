# Power recovery on the routed block

proc say {message} {
    puts "power_recovery: $message"
    flush stdout
}

proc need_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "power_recovery: $name is not set"
    }
    return $::env($name)
}

set_thread_count [need_env RECOVER_THREADS]
set out_dir [need_env RECOVER_OUT_DIR]
set setup_margin [need_env RECOVER_SETUP_MARGIN_NS]
set setup_floor [need_env RECOVER_SETUP_FLOOR_NS]

# Read the routed block at both corners with extracted parasitics
read_db [need_env RECOVER_START_DB]
define_corners slow fast
foreach lib [need_env RECOVER_LIBS] {
    read_liberty -corner slow $lib
}
foreach lib [need_env RECOVER_FAST_LIBS] {
    read_liberty -corner fast $lib
}
set ::clock_tree_built 1
read_sdc [need_env RECOVER_SDC]
source [file join [need_env PLATFORM_DIR] setRC.tcl]
read_spef -corner slow [need_env RECOVER_SPEF_SLOW]
read_spef -corner fast [need_env RECOVER_SPEF_FAST]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Standard-cell area without fill, taps, decaps and diodes
proc cell_area {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE" || [regexp {__(decap|fill|tap|diode)} [$master getName]]} {
            continue
        }
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    return $area
}

proc figures {} {
    return [dict create \
        "setup WNS at ss (ns)" [format %.3f [sta::worst_slack -max -scene slow]] \
        "setup WNS at ff (ns)" [format %.3f [sta::worst_slack -max -scene fast]] \
        "hold WNS at ss (ns)" [format %.3f [sta::worst_slack -min -scene slow]] \
        "hold WNS at ff (ns)" [format %.3f [sta::worst_slack -min -scene fast]] \
        "slew violations" [sta::max_slew_violation_count] \
        "capacitance violations" [sta::max_capacitance_violation_count] \
        "fanout violations" [sta::max_fanout_violation_count] \
        "standard-cell area (um2)" [format %.1f [cell_area]]]
}

# Take the fill cells and the metal fill off; both are drawn again later
remove_fillers
foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
}
# The limits of the constraints, and a tighter slew limit for the batches
# Nets at a resized cell are routed again after the batches, and the new
# wires can load a driver more than the extracted ones did: run lp_signoff_01
# found 44 pins over 1.5 ns at ss where the batches, judged at the
# constraints' limit, had seen none. Each batch is therefore judged against
# RECOVER_SLEW_LIMIT_NS, below the constraints' limit, and the result at the
# constraints' own limit.
set sdc_slew_limit [need_env RECOVER_SDC_SLEW_NS]
set slew_limit [need_env RECOVER_SLEW_LIMIT_NS]
if {$slew_limit >= $sdc_slew_limit} {
    error "power_recovery: the batches' slew limit $slew_limit ns is not under the constraints' $sdc_slew_limit ns"
}
set_max_transition $sdc_slew_limit [current_design]
set before_sdc [figures]
set_max_transition $slew_limit [current_design]
set before [figures]
say "slew judged at $slew_limit ns in the batches, at $sdc_slew_limit ns at the end"
dict for {name value} $before {
    say "before: $name $value"
}

# Note each cell's master and place
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
say "[dict size $start_cells] cells in the routed block without fill"

# Find the cells that may shrink
# A cell is taken if it drives no clock net, has no clock pin, is not
# dont_touch (the clock tree, spares and hang buffers are) and a smaller size
# of the same function stands in the library.
set sizes [dict create]
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^sky130_fd_sc_hd__([a-z0-9]+(?:_[a-z0-9]+)*?)_([0-9]+)$} [$master getName] -> family size]
                && ![regexp {^(lpflow|probe|conb|fill|tap|decap|diode)} $family]
                && [llength [get_lib_cells -quiet */[$master getName]]] > 0} {
            dict lappend sizes $family $size
        }
    }
}
proc smaller {master_name} {
    if {![regexp {^sky130_fd_sc_hd__(.+)_([0-9]+)$} $master_name -> family size]
            || ![dict exists $::sizes $family]} {
        return ""
    }
    set below {}
    foreach other [dict get $::sizes $family] {
        if {$other < $size} {
            lappend below $other
        }
    }
    if {[llength $below] == 0} {
        return ""
    }
    return sky130_fd_sc_hd__${family}_[tcl::mathfunc::max {*}$below]
}
proc candidate {inst} {
    if {[$inst isDoNotTouch] || [[$inst getMaster] getType] ne "CORE"} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isClocked] || ($net ne "NULL" && [$net getSigType] eq "CLOCK")} {
            return 0
        }
    }
    return [expr {[smaller [[$inst getMaster] getName]] ne ""}]
}

# Track the edits for the incremental global route
source [file join [need_env ROUTE_HOOKS] pre_global_route.tcl]
global_route -start_incremental

# Size cells up on the late paths first where setup at ss is under the margin
# The routed layouts of the mended FIFO came out under it: the revision at
# -0.231 ns on fft64's second twiddle multiplier, whose launch clock arrives
# 0.4 ns after its capture clock (run lp_route_06), and the six-macro
# derivative at +0.331 ns (run sixmacro_route_02). Sizing adds, removes and
# moves no cell, and the resized cells are legalized and routed again below
# with the shrunk ones.
if {[dict get $before "setup WNS at ss (ns)"] < $setup_margin} {
    say "setup at ss [dict get $before "setup WNS at ss (ns)"] ns is under the margin of $setup_margin ns, so cells on late paths are sized up first"
    repair_timing -setup -setup_margin $setup_margin -sequence size
    say [format "sized up: setup at ss %.3f ns, hold at ss %.3f ns and at ff %.3f ns" \
        [sta::worst_slack -max -scene slow] [sta::worst_slack -min -scene slow] [sta::worst_slack -min -scene fast]]
}

# Shrink cells a size at a time, in batches from the most slack down
# Each batch is timed as a whole at both corners on the routed parasitics,
# and taken back if setup at ss falls under the margin, a hold falls under
# RECOVER_HOLD_FLOOR_NS or a slew (at the batches' limit), capacitance or
# fanout limit breaks. A
# batch taken back is tried again in halves.
set hold_floor [need_env RECOVER_HOLD_FLOOR_NS]
proc acceptable {} {
    return [expr {[sta::worst_slack -max -scene slow] >= $::setup_margin
        && [sta::worst_slack -min -scene slow] >= $::hold_floor
        && [sta::worst_slack -min -scene fast] >= $::hold_floor
        && [sta::max_slew_violation_count] <= [dict get $::before "slew violations"]
        && [sta::max_capacitance_violation_count] <= [dict get $::before "capacitance violations"]
        && [sta::max_fanout_violation_count] <= [dict get $::before "fanout violations"]}]
}
set slack_bound [expr {$setup_margin + [need_env RECOVER_SLACK_ABOVE_NS]}]
for {set pass 1} {$pass <= 3} {incr pass} {
    set ranked {}
    foreach inst [$block getInsts] {
        if {![candidate $inst]} {
            continue
        }
        set slack 1e9
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
                if {[llength $pin] != 1} {
                    error "power_recovery: no timing pin for [$inst getName]/[[$iterm getMTerm] getName]"
                }
                set pin_slack [get_property $pin slack_max]
                if {$pin_slack ne "" && $pin_slack ne "INF"} {
                    set slack [expr {min($slack, $pin_slack)}]
                }
            }
        }
        if {$slack > $slack_bound} {
            lappend ranked [list $slack $inst]
        }
    }
    set ranked [lmap entry [lsort -real -decreasing -index 0 $ranked] {lindex $entry 1}]
    say "pass $pass: [llength $ranked] cells with over $slack_bound ns of setup slack may shrink"
    set pending [list $ranked]
    set taken 0
    while {[llength $pending] > 0} {
        set pending [lassign $pending batch]
        if {[llength $batch] > 2000} {
            lappend pending [lrange $batch 2000 end]
            set batch [lrange $batch 0 1999]
        }
        set undo {}
        foreach inst $batch {
            lappend undo [list $inst [$inst getMaster]]
            $inst swapMaster [[ord::get_db] findMaster [smaller [[$inst getMaster] getName]]]
        }
        if {[acceptable]} {
            incr taken [llength $batch]
            continue
        }
        foreach entry $undo {
            lassign $entry inst master
            $inst swapMaster $master
        }
        if {[llength $batch] > 25} {
            set half [expr {[llength $batch] / 2}]
            set pending [linsert $pending 0 [lrange $batch 0 [expr {$half - 1}]] [lrange $batch $half end]]
        }
    }
    say [format "pass %d: %d cells shrunk, setup at ss %.3f ns, hold at ff %.3f ns" $pass $taken \
        [sta::worst_slack -max -scene slow] [sta::worst_slack -min -scene fast]]
    if {$taken == 0} {
        break
    }
}

# List the resized cells, and stop if a cell came or went
set resized {}
set resized_names [dict create]
set kinds [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        error "power_recovery: $name was added"
    }
    set old_master [lindex [dict get $start_cells $name] 0]
    set new_master [[$inst getMaster] getName]
    if {$old_master ne $new_master} {
        lappend resized $inst
        dict set resized_names $name 1
        dict incr kinds "[string range $old_master 16 end] to [string range $new_master 16 end]"
    }
}
if {[llength [$block getInsts]] != [dict size $start_cells]} {
    error "power_recovery: [expr {[dict size $start_cells] - [llength [$block getInsts]]}] cells were removed"
}
say "[llength $resized] cells resized"
foreach {kind count} [lsort -stride 2 -index 1 -integer -decreasing [dict get $kinds]] {
    say [format "  %-40s %5d" $kind $count]
}
if {[llength $resized] == 0} {
    if {[dict get $before "setup WNS at ss (ns)"] >= $setup_margin} {
        error "power_recovery: no cell was resized"
    }
    say "no cell was resized, since setup at ss stayed under the margin"
}

# Legalize the resized cells with every other cell locked
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $resized_names [$inst getName]] && [$inst getPlacementStatus] in {PLACED FIRM}} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Check the rows without the tie cells' padding
# The load cells that the tree builder added (antload*) abut tie cells in the
# routed block already, and sign-off's DRC passed them (run lp_signoff_01).
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement -verbose
set moved 0
foreach inst $locked {
    if {[lrange [dict get $start_cells [$inst getName]] 1 2] ne [$inst getLocation]} {
        incr moved
    }
}
if {$moved > 0} {
    error "power_recovery: $moved cells that kept their size moved"
}
say "no cell that kept its size moved"

# Fill the rows again
filler_placement [need_env RECOVER_FILL_CELLS]

# Route again every net at a resized cell, whose pins changed
set touched [dict create]
foreach inst $resized {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
say "[dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc [file join $out_dir recover_route_drc.rpt] -verbose 1 -drc_report_iter_step 5
set antenna_violations [check_antennas -verbose]
for {set round 1} {$round <= 3 && $antenna_violations > 0} {incr round} {
    repair_antennas -ratio_margin 30
    detailed_route -output_drc [file join $out_dir recover_route_drc.rpt] -verbose 1 -drc_report_iter_step 5
    set antenna_violations [check_antennas -verbose]
}
if {$antenna_violations > 0} {
    error "power_recovery: $antenna_violations antenna violations left"
}
global_connect

# Time the result on the same parasitics for the resized cells' own nets
# The rerouted wires differ a little, and the final report and sign-off time
# them on a fresh extraction.
set after [figures]

# Hold the result to its limits
# A layout that came out of routing under the floor may not lose any of its
# setup slack here
set floor [expr {min($setup_floor, [dict get $before "setup WNS at ss (ns)"])}]
if {[dict get $after "setup WNS at ss (ns)"] < $floor} {
    error "power_recovery: setup at ss [dict get $after "setup WNS at ss (ns)"] ns is under $floor ns"
}
foreach figure {"hold WNS at ss (ns)" "hold WNS at ff (ns)"} {
    if {[dict get $after $figure] <= 0.0} {
        error "power_recovery: $figure is [dict get $after $figure]"
    }
}
# The rerouted nets are timed here on the router's estimate, and sign-off
# times them on a fresh extraction. At the constraints' limit no slew,
# capacitance or fanout miss may have come.
set_max_transition $sdc_slew_limit [current_design]
set after_sdc [figures]
report_check_types -max_slew -max_capacitance -violators
set_max_transition $slew_limit [current_design]
foreach figure {"slew violations" "capacitance violations" "fanout violations"} {
    say "$figure at the constraints' limits: [dict get $before_sdc $figure] before, [dict get $after_sdc $figure] after"
    if {[dict get $after_sdc $figure] > [dict get $before_sdc $figure]} {
        error "power_recovery: $figure at the constraints' limits rose from [dict get $before_sdc $figure] to [dict get $after_sdc $figure]"
    }
}

# Write the table of what was given up
set stream [open [need_env RECOVER_TABLE] w]
puts $stream "figure\tbefore\tafter"
dict for {name value} $before {
    puts $stream "$name\t$value\t[dict get $after $name]"
}
puts $stream "cells resized\t0\t[llength $resized]"
close $stream
dict for {name value} $before {
    say [format "%-28s %10s %10s" $name $value [dict get $after $name]]
}

write_db [need_env RECOVER_OUT_DB]
say "wrote [need_env RECOVER_OUT_DB]"
