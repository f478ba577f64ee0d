# Metal-only ECO on the routed block

proc say {message} {
    puts "metal_eco: $message"
    flush stdout
}

proc need_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "metal_eco: $name is not set"
    }
    return $::env($name)
}

set threads [need_env METAL_THREADS]
set_thread_count $threads
set out_dir [need_env METAL_OUT_DIR]

# Read the released block with its libraries and constraints
read_db [need_env METAL_START_DB]
define_corners slow fast
foreach lib [need_env METAL_LIBS] {
    read_liberty -corner slow $lib
}
foreach lib [need_env METAL_FAST_LIBS] {
    read_liberty -corner fast $lib
}
read_sdc [need_env METAL_SDC]
source [file join [need_env PLATFORM_DIR] setRC.tcl]
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Note every cell with its master, place and orientation, fill cells included
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] \
        [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
say "[dict size $start_cells] cells in the released block, fill cells included"

# Read the spare list of the release
set spare_rows {}
set spare_names [dict create]
set stream [open [need_env METAL_SPARES_IN]]
set spare_header [split [gets $stream] "\t"]
while {[gets $stream line] >= 0} {
    set fields [split $line "\t"]
    lappend spare_rows $fields
    dict set spare_names [lindex $fields 0] 1
}
close $stream
say "[llength $spare_rows] spare cells in [need_env METAL_SPARES_IN]"

# Change list helpers
# Names in the database escape the brackets of bus bits.
proc db_name {name} {
    regsub -all {\\?([][])} $name {\\\1} escaped
    return $escaped
}

proc cell {name} {
    global block
    set inst [$block findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "metal_eco: no cell $name"
    }
    return $inst
}

proc net {name} {
    global block
    set found [$block findNet [db_name $name]]
    if {$found eq "NULL"} {
        error "metal_eco: no net $name"
    }
    return $found
}

set touched_nets [dict create]
set used_spares {}
set new_nets {}

proc touch {net} {
    global touched_nets
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched_nets [$net getName] $net
    }
}

# Net on a pin of a cell
proc pin_net {name pin} {
    set iterm [[cell $name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "metal_eco: $name has no pin $pin"
    }
    set found [$iterm getNet]
    if {$found eq "NULL"} {
        error "metal_eco: $name/$pin is on no net"
    }
    return $found
}

# Take a spare from the list, so that its pins can be connected
proc take_spare {name} {
    global spare_names used_spares
    if {![dict exists $spare_names $name]} {
        error "metal_eco: $name is not on the spare list"
    }
    if {$name in $used_spares} {
        error "metal_eco: spare $name is taken twice"
    }
    [cell $name] setDoNotTouch 0
    lappend used_spares $name
}

proc new_net {name} {
    global block new_nets
    if {[$block findNet [db_name $name]] ne "NULL"} {
        error "metal_eco: net $name exists already"
    }
    set created [odb::dbNet_create $block [db_name $name]]
    lappend new_nets $name
    touch $created
    return $created
}

# Move one pin to another net
proc connect {name pin to} {
    set inst [cell $name]
    if {[$inst isDoNotTouch]} {
        error "metal_eco: $name is dont_touch"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "metal_eco: $name has no pin $pin"
    }
    touch [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $to
    touch $to
}

# Move a chain link to a new source
# The link leaves the net of the flip-flop "from" either at the next
# flip-flop's SCD or at the input of buffers that carry it there alone, so
# the buffers stay in the link.
proc move_link {from to source} {
    set from_net [pin_net $from Q]
    set target [[cell $to] findITerm SCD]
    foreach iterm [$from_net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[$iterm getInst] eq [$target getInst] && [[$iterm getMTerm] getName] eq "SCD"} {
            connect $to SCD $source
            return
        }
        set inst [$iterm getInst]
        set output [$inst findITerm X]
        if {$output eq "NULL" || ![regexp {__(clk)?buf_} [[$inst getMaster] getName]]} {
            continue
        }
        set hop [$output getNet]
        for {set step 0} {$step < 8 && $hop ne "NULL"} {incr step} {
            set loads [lmap load [$hop getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
            if {[llength $loads] != 1} {
                break
            }
            set load [lindex $loads 0]
            if {[$load getInst] eq [$target getInst] && [[$load getMTerm] getName] eq "SCD"} {
                connect [$inst getName] [[$iterm getMTerm] getName] $source
                return
            }
            set next [[$load getInst] findITerm X]
            if {$next eq "NULL"} {
                break
            }
            set hop [$next getNet]
        }
    }
    error "metal_eco: no link from $from to $to"
}

# Chains in shift order, from the release's chain file
set chain_lines {}
set stream [open [need_env METAL_CHAINS_IN]]
while {[gets $stream line] >= 0} {
    lappend chain_lines $line
}
close $stream
set chain_inserts {}

# Insert flip-flops into a chain behind a member, on that member's tree
proc chain_insert {chain after members} {
    global chain_inserts
    lappend chain_inserts [list $chain $after $members]
}

# Take the metal fill off met1 to met4, whose wires change
# The fill is drawn again once the nets are routed. met5 keeps its fill.
set fills {}
foreach fill [$block getFills] {
    if {[[$fill getTechLayer] getName] in {met1 met2 met3 met4}} {
        lappend fills $fill
    }
}
foreach fill $fills {
    odb::dbFill_destroy $fill
}
say "[llength $fills] fill shapes taken off met1 to met4, [llength [$block getFills]] left on met5"

source [file join [need_env ROUTE_HOOKS] pre_global_route.tcl]
global_route -start_incremental

# Apply the change list
say "change list [need_env METAL_CHANGES]"
source [need_env METAL_CHANGES]
say "[llength $used_spares] spare cells used, [llength $new_nets] nets created,\
    [dict size $touched_nets] nets changed"

# Route again only the nets whose pins changed
proc wire_length {nets} {
    global dbu
    set length 0
    dict for {name changed} $nets {
        if {[$changed getWire] ne "NULL"} {
            incr length [[$changed getWire] getLength]
        }
    }
    return [expr {double($length) / $dbu}]
}
set length_before [wire_length $touched_nets]
dict for {name changed} $touched_nets {
    if {[$changed getWire] ne "NULL"} {
        odb::dbWire_destroy [$changed getWire]
    }
    say "reroute $name"
}

# Route with the changed nets under dont_touch, since the global router
# otherwise mends antenna violations with diodes, which are new cells. Bridges
# to a higher layer mend what is left.
dict for {name changed} $touched_nets {
    $changed setDoNotTouch 1
}
global_route -end_incremental
detailed_route -output_drc [file join $out_dir metal_route_drc.rpt] -verbose 1 -drc_report_iter_step 5
dict for {name changed} $touched_nets {
    $changed setDoNotTouch 0
}
set antenna_violations [check_antennas -verbose]
say "$antenna_violations antenna violations after the first route"
for {set round 1} {$round <= 3 && $antenna_violations > 0} {incr round} {
    repair_antennas -jumper_only -ratio_margin 30
    detailed_route -output_drc [file join $out_dir metal_route_drc.rpt] -verbose 1 -drc_report_iter_step 5
    set antenna_violations [check_antennas -verbose]
    say "$antenna_violations antenna violations after bridge round $round"
}
if {$antenna_violations > 0} {
    error "metal_eco: $antenna_violations antenna violations, which a metal-only change cannot mend with diodes"
}

set length_after [wire_length $touched_nets]
say [format "changed nets: %.1f um of wire before, %.1f um after" $length_before $length_after]

# Hold the masks below the metal: no cell added, removed, moved or resized
set changed_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    if {![dict exists $start_cells $name]} {
        say "added: $name $now"
        incr changed_cells
    } elseif {[dict get $start_cells $name] ne $now} {
        say "changed: $name from [dict get $start_cells $name] to $now"
        incr changed_cells
    }
}
set removed_cells [expr {[dict size $start_cells] - [llength [$block getInsts]]}]
if {$changed_cells || $removed_cells} {
    error "metal_eco: $changed_cells cells added or changed and $removed_cells removed"
}
say "every cell kept its master, place and orientation"

# Timing of the changed paths on the router's parasitics
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
foreach insert $chain_inserts {
    foreach member [lindex $insert 2] {
        report_checks -to [[cell $member] getName]/D -path_delay min_max -format end
    }
}

# Write the chain file of the new chains
set stream [open [need_env METAL_CHAINS_OUT] w]
set lengths [dict create]
foreach line $chain_lines {
    if {[string match #* $line] || [string trim $line] eq ""} {
        puts $stream $line
        continue
    }
    lassign [split $line " "] chain position name master tree
    if {$position ne "-"} {
        dict incr lengths $chain
        set position [dict get $lengths $chain]
    }
    puts $stream "$chain $position $name $master $tree"
    foreach insert $chain_inserts {
        lassign $insert insert_chain after members
        if {$insert_chain ne $chain || $name ne [db_name $after]} {
            continue
        }
        foreach member $members {
            dict incr lengths $chain
            set inst [cell $member]
            puts $stream "$chain [dict get $lengths $chain] [$inst getName] [[$inst getMaster] getName] $tree"
        }
    }
}
close $stream
dict for {chain length} $lengths {
    say "chain $chain: $length flip-flops"
}

# Write the spare list with the nets that the used spares now drive
set stream [open [need_env METAL_SPARES_OUT] w]
puts $stream [join [concat $spare_header drives] "\t"]
foreach fields $spare_rows {
    set drives {}
    if {[lindex $fields 0] in $used_spares} {
        foreach iterm [[cell [lindex $fields 0]] getITerms] {
            set driven [$iterm getNet]
            if {[$iterm isOutputSignal] && $driven ne "NULL" && ![string match spare_*_lo [$driven getName]]} {
                lappend drives [$driven getName]
            }
        }
    }
    puts $stream [join [concat $fields [list [join $drives ,]]] "\t"]
}
close $stream

# Figures of the change
set stream [open [need_env METAL_FIGURES] w]
puts $stream "figure\tvalue"
puts $stream "cells_added\t0"
puts $stream "cells_removed\t0"
puts $stream "cells_resized\t0"
puts $stream "cells_moved\t0"
puts $stream "spare_cells_used\t[llength $used_spares]"
puts $stream "nets_created\t[llength $new_nets]"
puts $stream "nets_rerouted\t[dict size $touched_nets]"
puts $stream [format "wire_before_um\t%.1f" $length_before]
puts $stream [format "wire_after_um\t%.1f" $length_after]
puts $stream "fill_shapes_removed\t[llength $fills]"
close $stream

write_db [need_env METAL_OUT_DB]
say "wrote [need_env METAL_OUT_DB]"
