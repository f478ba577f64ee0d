# Functional ECO on the routed block

proc say {message} {
    puts "eco: $message"
    flush stdout
}

proc need_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "eco: $name is not set"
    }
    return $::env($name)
}

set threads [need_env ECO_THREADS]
set_thread_count $threads
set start_db [need_env ECO_START_DB]
set patch_file [need_env ECO_PATCH]
set out_dir [need_env ECO_OUT_DIR]
set figures_file [need_env ECO_FIGURES]

# Read the released route with its libraries and constraints
read_db $start_db
define_corners slow fast
foreach lib [need_env ECO_LIBS] {
    read_liberty -corner slow $lib
}
foreach lib [need_env ECO_FAST_LIBS] {
    read_liberty -corner fast $lib
}
read_sdc [need_env ECO_SDC]
source [file join [need_env PLATFORM_DIR] setRC.tcl]
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Note where every cell stands, fillers aside
set start_places [dict create]
set start_status [dict create]
foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__fill_* [[$inst getMaster] getName]]} {
        continue
    }
    dict set start_places [$inst getName] [concat [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}
say "[dict size $start_places] cells in the released route"

remove_fillers
source [file join [need_env ROUTE_HOOKS] pre_global_route.tcl]
global_route -start_incremental

source $patch_file

# Nets that a net's driver reaches through buffers, the net itself first
proc buffered_nets {net} {
    set result [list $net]
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![regexp {^sky130_fd_sc_hd__(clk)?buf_[0-9]+$} [[$inst getMaster] getName]]} {
                continue
            }
            set out [$inst findITerm X]
            set next [$out getNet]
            if {$next ne "NULL" && $next ni $result} {
                lappend result $next
                lappend queue $next
            }
        }
    }
    return $result
}

proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getLocation]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [$box xMin] [$box yMin]]
    }
    return {}
}

# The database keeps the brackets of a name escaped, as the netlist's escaped
# identifiers give them; a new cell or net must follow, or the DEF reads the
# brackets as a bus bit
proc db_name {name} {
    regsub -all {\\?([][])} $name {\\\1} escaped
    return $escaped
}

proc loads_of {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Net of a reference in the patch, nearest the given place among the
# buffered copies of the signal
set new_nets [dict create]
set tie_nets [dict create]
set added_cells {}
set touched_nets [dict create]

proc start_net {ref} {
    global block new_nets
    set kind [lindex $ref 0]
    switch -- $kind {
        net {
            set name [lindex $ref 1]
            if {![dict exists $new_nets $name]} {
                set net [odb::dbNet_create $block [db_name $name]]
                if {$net eq "NULL"} {
                    error "eco: net $name exists already"
                }
                dict set new_nets $name $net
            }
            return [dict get $new_nets $name]
        }
        pin {
            lassign $ref kind inst_name pin_name
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                error "eco: no cell $inst_name in the route"
            }
            set iterm [$inst findITerm $pin_name]
            if {$iterm eq "NULL"} {
                error "eco: $inst_name has no pin $pin_name"
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                error "eco: $inst_name/$pin_name drives no net"
            }
            return $net
        }
        port {
            set bterm [$block findBTerm [lindex $ref 1]]
            if {$bterm eq "NULL"} {
                error "eco: no port [lindex $ref 1]"
            }
            set net [$bterm getNet]
            # Take the signal behind the port buffer
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [regexp {buf} [[[$iterm getInst] getMaster] getName]]} {
                    return [[[$iterm getInst] findITerm X] getNet]
                }
            }
            return $net
        }
        default {
            error "eco: reference $ref has no start net"
        }
    }
}

proc tie_net {value place} {
    global block db tie_nets added_cells
    set name "eco_tie_[dict size $tie_nets]"
    set inst [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__conb_1] $name]
    lappend added_cells $inst
    set net [odb::dbNet_create $block "${name}_[expr {$value ? {hi} : {lo}}]"]
    [$inst findITerm [expr {$value ? "HI" : "LO"}]] connect $net
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
    dict set tie_nets $name $net
    return $net
}

proc mark {net} {
    global touched_nets
    dict set touched_nets [$net getName] $net
}

# Create the new cells and registers unconnected
foreach cell $eco_cells {
    lassign $cell name master_name inputs outputs
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master [db_name $name]]
    if {$inst eq "NULL"} {
        error "eco: cell $name exists already"
    }
    lappend added_cells $inst
}
# On a layout with scan, ECO_SCAN_CHAINS_IN names the start's chain list, and
# each new register is created as its kit scan twin (flow/eco/scan_eco.tcl)
set scan_eco [expr {[info exists ::env(ECO_SCAN_CHAINS_IN)] && $::env(ECO_SCAN_CHAINS_IN) ne ""}]
if {$scan_eco} {
    source [file join [file dirname [info script]] scan_eco.tcl]
    set scan_chains [scan_eco_read $::env(ECO_SCAN_CHAINS_IN)]
}
foreach register $eco_registers {
    lassign $register name master_name inputs outputs peers
    if {$scan_eco} {
        regsub {^sky130_fd_sc_hd__} $master_name {sky130_fd_sc_hd__s} master_name
        if {[$db findMaster $master_name] eq "NULL"} {
            error "eco: register $name has no scan twin $master_name"
        }
    }
    set inst [odb::dbInst_create $block [$db findMaster $master_name] [db_name $name]]
    if {$inst eq "NULL"} {
        error "eco: register $name exists already"
    }
    lappend added_cells $inst
}

# Connect outputs first, then inputs, so that a reference to a new net finds it
foreach cell [concat $eco_cells $eco_registers] {
    lassign $cell name master_name inputs outputs
    set inst [$block findInst $name]
    foreach {pin net_name} $outputs {
        set net [start_net [list net $net_name]]
        [$inst findITerm $pin] connect $net
        mark $net
    }
}

# Place each new cell at the mean of the cells it connects to, a few rounds
# so that cells that connect only to new cells follow their neighbours
set connections [dict create]
foreach cell [concat $eco_cells $eco_registers] {
    lassign $cell name master_name inputs outputs
    set list {}
    foreach {pin ref} $inputs {
        if {[lindex $ref 0] eq "pin"} {
            # Resets and other signals that fan out over the die pull nowhere
            set net [start_net $ref]
            if {$pin in {RESET_B SET_B} || [llength [buffered_nets $net]] > 1 || [loads_of $net] > 8} {
                continue
            }
            set place [driver_location $net]
            if {$place ne {}} {
                lappend list [list fixed $place]
            }
        } elseif {[lindex $ref 0] eq "net"} {
            lappend list [list net [lindex $ref 1]]
        }
    }
    dict set connections $name $list
}
# Loads of the new nets that exist already: the rewired registers
foreach edit $eco_register_edits {
    lassign $edit register_name pin ref
    set inst [$block findInst $register_name]
    if {$inst eq "NULL"} {
        error "eco: no register $register_name in the route"
    }
    if {[lindex $ref 0] eq "net"} {
        dict lappend net_loads [lindex $ref 1] [$inst getLocation]
    }
}
set places [dict create]
foreach name [dict keys $connections] {
    dict set places $name {}
}
set drivers [dict create]
foreach cell [concat $eco_cells $eco_registers] {
    lassign $cell name master_name inputs outputs
    foreach {pin net_name} $outputs {
        dict set drivers $net_name $name
    }
}
for {set round 0} {$round < 30} {incr round} {
    foreach name [dict keys $connections] {
        set points {}
        foreach item [dict get $connections $name] {
            lassign $item kind value
            if {$kind eq "fixed"} {
                lappend points $value
            } elseif {[dict exists $drivers $value] && [dict get $places [dict get $drivers $value]] ne {}} {
                lappend points [dict get $places [dict get $drivers $value]]
            }
        }
        foreach {net_name locations} [expr {[info exists net_loads] ? $net_loads : {}}] {
            if {[dict exists $drivers $net_name] && [dict get $drivers $net_name] eq $name} {
                lappend points {*}$locations
            }
        }
        foreach other [dict keys $connections] {
            foreach item [dict get $connections $other] {
                lassign $item kind value
                if {$kind eq "net" && [dict exists $drivers $value] && [dict get $drivers $value] eq $name
                        && [dict get $places $other] ne {}} {
                    lappend points [dict get $places $other]
                }
            }
        }
        if {[llength $points]} {
            set x 0
            set y 0
            foreach point $points {
                set x [expr {$x + [lindex $point 0]}]
                set y [expr {$y + [lindex $point 1]}]
            }
            dict set places $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
        }
    }
}
foreach name [dict keys $places] {
    if {[dict get $places $name] eq {}} {
        error "eco: no place found for $name"
    }
    set inst [$block findInst $name]
    $inst setLocation {*}[dict get $places $name]
    $inst setPlacementStatus PLACED
}

# The leaf clock net of the nearest of a register's peers
# ECO_LEAF_ADDS, where set, caps the registers that the round adds to one
# leaf net: the low-power revision's write pointer, moved to the free clock,
# put 12 flip-flops on one buf_4 leaf and its clock slew at tt came to
# 205 ps, over the limit of 150 ps. A register then takes the nearest peer
# whose leaf has room. Unset, as in release 1.1's round, the nearest peer
# serves.
set leaf_adds [dict create]
proc peer_clock_net {name peers place} {
    global block leaf_adds
    set cap [expr {[info exists ::env(ECO_LEAF_ADDS)] && $::env(ECO_LEAF_ADDS) ne "" ? $::env(ECO_LEAF_ADDS) : 0}]
    set net {}
    set best_distance {}
    foreach peer $peers {
        set peer_inst [$block findInst $peer]
        if {$peer_inst eq "NULL"} {
            continue
        }
        set leaf [[$peer_inst findITerm CLK] getNet]
        if {$cap > 0 && [dict exists $leaf_adds [$leaf getName]] && [dict get $leaf_adds [$leaf getName]] >= $cap} {
            continue
        }
        set gap [distance [$peer_inst getLocation] $place]
        if {$best_distance eq {} || $gap < $best_distance} {
            set net $leaf
            set best_distance $gap
        }
    }
    if {$net eq {}} {
        error "eco: no clock found for $name"
    }
    dict incr leaf_adds [$net getName]
    return $net
}

# Connect the inputs, each to the buffered copy of its signal nearest the cell
proc nearest_copy {net place} {
    set best $net
    set best_distance {}
    foreach copy [buffered_nets $net] {
        set location [driver_location $copy]
        if {$location eq {}} {
            continue
        }
        set gap [distance $location $place]
        if {$best_distance eq {} || $gap < $best_distance} {
            set best $copy
            set best_distance $gap
        }
    }
    return $best
}

foreach cell [concat $eco_cells $eco_registers] {
    lassign $cell name master_name inputs outputs peers
    set inst [$block findInst $name]
    set place [$inst getLocation]
    foreach {pin ref} $inputs {
        set kind [lindex $ref 0]
        if {$kind eq "const"} {
            set net [tie_net [lindex $ref 1] $place]
        } elseif {$kind eq "clock"} {
            # Clock from the leaf net of the nearest register on the same clock
            set net [peer_clock_net $name $peers $place]
        } elseif {$kind eq "net"} {
            set net [start_net $ref]
        } else {
            set net [nearest_copy [start_net $ref] $place]
        }
        [$inst findITerm $pin] connect $net
        mark $net
    }
}

# A constant on a rewired register's pin comes from a tie cell of this round
# within 30 um that feeds fewer than eight pins, or from a new one
set shared_ties {}
proc shared_tie_net {value place} {
    global shared_ties dbu
    set index 0
    foreach tie $shared_ties {
        lassign $tie tie_value tie_place net count
        if {$tie_value == $value && $count < 8 && [distance $tie_place $place] <= 30 * $dbu} {
            lset shared_ties $index 3 [expr {$count + 1}]
            return $net
        }
        incr index
    }
    set net [tie_net $value $place]
    lappend shared_ties [list $value $place $net 1]
    return $net
}

# Rewire the changed registers, keeping their old input nets for the sweep
# A register that moves to another clock takes the leaf net of the nearest
# register on that clock, and its old clock net is no sweep start. A reset
# or set that the new netlist drops is tied inactive.
if {![info exists eco_clock_peers]} {
    set eco_clock_peers {}
}
set old_nets {}
set clock_moved {}
set moved_leaf [expr {[info exists ::env(ECO_MOVED_LEAF)] && $::env(ECO_MOVED_LEAF)}]
set moved_groups {}
foreach edit $eco_register_edits {
    lassign $edit register_name pin ref
    set inst [$block findInst $register_name]
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {[lindex $ref 0] ne "clock"} {
            lappend old_nets $old
        }
        mark $old
    }
    if {[lindex $ref 0] eq "net"} {
        set net [start_net $ref]
    } elseif {[lindex $ref 0] eq "const"} {
        set net [shared_tie_net [lindex $ref 1] [$inst getLocation]]
    } elseif {[lindex $ref 0] eq "clock"} {
        if {![dict exists $eco_clock_peers $register_name]} {
            error "eco: no peers listed for the new clock of $register_name"
        }
        lappend clock_moved [list [$inst getName] [[$inst getMaster] getName]]
        if {$moved_leaf} {
            # Clocked below from a leaf buffer of its own
            $iterm disconnect
            dict lappend moved_groups [dict get $eco_clock_peers $register_name] $inst
            continue
        }
        set net [peer_clock_net $register_name [dict get $eco_clock_peers $register_name] [$inst getLocation]]
    } else {
        set net [nearest_copy [start_net $ref] [$inst getLocation]]
    }
    $iterm disconnect
    $iterm connect $net
    mark $net
}
say "[llength $added_cells] cells added, [llength $eco_register_edits] register inputs rewired, [llength $shared_ties] tie cells for constants"

# Registers moved to another clock, where ECO_MOVED_LEAF is set, take a new
# leaf buffer: a twin of the leaf that clocks the peer nearest their centre,
# fed from the same net as that leaf, so that they arrive with its branch.
# Hung on existing leaves, the low-power revision's twelve write-pointer
# flip-flops broke the clock slew limit at tt (205 ps on one buf_4 leaf with
# all twelve, 164 ps with three on each of four, against 150 ps). A twin of a
# buf_4 that clocks more than eight registers is a buf_8.
set leaf_count 0
foreach {peers insts} $moved_groups {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [$inst getLocation] ix iy
        set x [expr {$x + $ix}]
        set y [expr {$y + $iy}]
    }
    set centre [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
    set leaf_net [peer_clock_net "the moved registers" $peers $centre]
    dict incr leaf_adds [$leaf_net getName] -1
    set leaf_driver NULL
    foreach iterm [$leaf_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set leaf_driver [$iterm getInst]
        }
    }
    if {$leaf_driver eq "NULL"} {
        error "eco: leaf net [$leaf_net getName] has no driving cell"
    }
    set master_name [[$leaf_driver getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(clk)?(buf|inv)_[0-9]+$} $master_name]} {
        error "eco: leaf [$leaf_driver getName] is a $master_name, no buffer or inverter"
    }
    if {$master_name eq "sky130_fd_sc_hd__buf_4" && [llength $insts] > 8} {
        set master_name sky130_fd_sc_hd__buf_8
    }
    set input [[$leaf_driver findITerm A] getNet]
    set twin [odb::dbInst_create $block [$db findMaster $master_name] "eco_clock_leaf_$leaf_count"]
    set twin_net [odb::dbNet_create $block "eco_clock_leaf_${leaf_count}_net"]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect $input
    [$twin findITerm [expr {[regexp {inv} $master_name] ? "Y" : "X"}]] connect $twin_net
    foreach inst $insts {
        [$inst findITerm CLK] connect $twin_net
    }
    $twin setLocation {*}$centre
    $twin setPlacementStatus PLACED
    lappend added_cells $twin
    mark $input
    mark $twin_net
    say "[llength $insts] registers moved to another clock hang on eco_clock_leaf_$leaf_count ($master_name), a twin of [$leaf_driver getName] fed from [$input getName]"
    incr leaf_count
}

# Registers that the new netlist no longer has leave their scan chains and
# go; their inputs other than the clock and scan pins start the sweep
set removed_registers 0
set removed_outputs {}
set removed_register_cells {}
if {[info exists eco_register_removals]} {
    if {$scan_eco} {
        set scan_chains [scan_eco_remove $scan_chains $eco_register_removals]
    }
    foreach name $eco_register_removals {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "eco: no register $name to remove"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            mark $net
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SCD SCE}} {
                lappend old_nets $net
            }
            if {[$iterm isOutputSignal]} {
                lappend removed_outputs [list $name $net]
            }
        }
        lappend removed_register_cells [list [$inst getName] [[$inst getMaster] getName]]
        odb::dbInst_destroy $inst
        incr removed_registers
    }
    say "$removed_registers registers removed"
}

# New registers join the scan chains
# A synchronizer's new first stage goes in with its new second stage right
# behind it; registers are matched by name without the suffix that synthesis
# adds for the flip-flop kind
if {$scan_eco} {
    set keys [dict create]
    foreach register $eco_registers {
        set name [lindex $register 0]
        dict set keys [lindex [split $name $] 0] $name
    }
    set groups {}
    set grouped [dict create]
    foreach register $eco_registers {
        set name [lindex $register 0]
        set key [lindex [split $name $] 0]
        if {[dict exists $grouped $key]} {
            continue
        }
        set inst [$block findInst [db_name $name]]
        if {[string match *.stage1 $key]} {
            set second_key "[string range $key 0 end-7].q"
            if {![dict exists $keys $second_key]} {
                error "eco: synchronizer stage $name has no new second stage"
            }
            lappend groups [list $inst [$block findInst [db_name [dict get $keys $second_key]]]]
            dict set grouped $second_key 1
        } elseif {[string match *.q $key] && [dict exists $keys "[string range $key 0 end-2].stage1"]} {
            continue
        } else {
            lappend groups [list $inst]
        }
        dict set grouped $key 1
    }
    set scan_chains [scan_eco_insert $scan_chains $groups]
    say "[llength $groups] groups of new registers put in the scan chains"
}

# Sweep the gates that drive nothing now, back from the old input nets

set removed {}
set queue $old_nets
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[catch {$net getName}] || [loads_of $net] > 0} {
        continue
    }
    set driver {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq {}} {
        continue
    }
    set master [[$driver getMaster] getName]
    set on_clock [expr {[$net getSigType] eq "CLOCK"}]
    foreach iterm [$driver getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            set on_clock 1
        }
    }
    if {[$driver isDoNotTouch] || [[$driver getMaster] isBlock] || [[$driver getMaster] isSequential]
            || $on_clock || [regexp {dlclkp} $master]} {
        error "eco: [$driver getName] ($master) would be swept"
    }
    set busy 0
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads_of [$iterm getNet]] > 0} {
            set busy 1
        }
    }
    if {$busy} {
        continue
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
        set input_net [$iterm getNet]
        if {$input_net ne "NULL" && [$input_net getSigType] ni {POWER GROUND}} {
            if {[$iterm isInputSignal]} {
                lappend inputs $input_net
            }
            mark $input_net
        }
    }
    lappend removed [list [$driver getName] $master]
    odb::dbInst_destroy $driver
    foreach iterm_net [list $net] {
        if {[llength [$iterm_net getITerms]] == 0 && [llength [$iterm_net getBTerms]] == 0} {
            dict unset touched_nets [$iterm_net getName]
            odb::dbNet_destroy $iterm_net
        }
    }
    lappend queue {*}$inputs
}
say "[llength $removed] cells swept"

# The outputs of the removed registers must be read by nothing now
foreach item $removed_outputs {
    lassign $item name net
    if {[catch {$net getName}]} {
        continue
    }
    if {[loads_of $net] > 0} {
        error "eco: register $name is removed, but [$net getName] still has [loads_of $net] loads after the sweep"
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched_nets [$net getName]
        odb::dbNet_destroy $net
    }
}

# Spare cells for later metal-only fixes, legalised with the new cells
set spare_count 0
if {[info exists ::env(ECO_SPARES_TCL)] && $::env(ECO_SPARES_TCL) ne ""} {
    source $::env(ECO_SPARES_TCL)
    set movable {}
    foreach inst $added_cells {
        lappend movable [$inst getName]
    }
    set spare_count [place_spare_cells [need_env ECO_SPARES_LIST] [need_env ECO_SPARE_TARGET] $movable]
    say "$spare_count spare cells placed"
}

# Legalise only the cells that this round adds, every released cell locked
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
proc legalise_new_cells {} {
    global block start_status
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $start_status [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    # The rows are checked without the tie cells' padding: in the low-power
    # revision's start the tree builder's load cells (antload*) abut tie
    # cells already, as its power recovery found, and sign-off's DRC passed
    # them. The legaliser above still pads the new tie cells.
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
    check_placement -verbose
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
}
legalise_new_cells

# Repair the slew, load and setup of the patched nets. Released cells and
# untouched nets are held, so that only new cells are sized and buffers go
# only on nets whose pins changed.
foreach inst $added_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
            mark $net
        }
    }
}
set held_insts {}
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_insts $inst
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {![dict exists $touched_nets [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
# The released cells are locked through the repair too: the repair moves
# buffers at macro pins nearer to them even when they are held, as it did
# with a load cell of the low-power revision's tree (antload2). A released
# cell that moves all the same is put back, and the legaliser then works
# round it.
set repair_locked {}
foreach inst $held_insts {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend repair_locked $inst
    }
}
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin [need_env ECO_SETUP_MARGIN]
repair_timing -hold -hold_margin [need_env ECO_HOLD_MARGIN]
foreach inst $repair_locked {
    $inst setPlacementStatus PLACED
}
set put_back 0
foreach inst $held_insts {
    set was [dict get $start_places [$inst getName]]
    if {[lrange $was 0 2] ne [concat [$inst getLocation] [$inst getOrient]]} {
        say "put back: [$inst getName], which the repair moved to [concat [$inst getLocation] [$inst getOrient]]"
        $inst setLocation [lindex $was 0] [lindex $was 1]
        $inst setOrient [lindex $was 2]
        incr put_back
    }
}
foreach inst $held_insts {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}
legalise_new_cells
report_worst_slack -max
report_worst_slack -min

# No cell of the released route may have moved
proc count_moved {} {
    global block start_places
    set moved 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $start_places $name]} {
            continue
        }
        set was [dict get $start_places $name]
        if {[lrange $was 0 2] ne [concat [$inst getLocation] [$inst getOrient]]} {
            say "moved: $name from [lrange $was 0 2] to [concat [$inst getLocation] [$inst getOrient]]"
            incr moved
        }
    }
    if {$moved} {
        error "eco: $moved cells of the released route moved"
    }
    return $moved
}
set moved [count_moved]

# Route again only the nets whose pins changed
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            mark $net
        }
    }
}
set rerouted 0
dict for {name net} $touched_nets {
    if {[catch {$net getName}]} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
say "$rerouted nets to route again"
global_route -end_incremental
detailed_route -output_drc [file join $out_dir eco_route_drc.rpt] -verbose 1 -drc_report_iter_step 5
for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
    repair_antennas -iterations 5 -ratio_margin 30
    detailed_route -output_drc [file join $out_dir eco_route_drc.rpt] -verbose 1 -drc_report_iter_step 5
}
if {[check_antennas] > 0} {
    error "eco: antenna violations remain"
}

# Fill the rows again and join the supplies
filler_placement [need_env FILL_CELLS]
global_connect
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement -verbose
set moved [count_moved]

# Figures of the round
set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $start_places [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
        lappend new_cells $inst
    }
}
set stream [open $figures_file w]
puts $stream "figure\tvalue"
puts $stream "cells_added\t[llength $new_cells]"
puts $stream "patch_cells\t[llength $added_cells]"
puts $stream "repair_buffers\t[expr {[llength $new_cells] - [llength $added_cells] - $spare_count}]"
puts $stream "cells_removed\t[llength $removed]"
if {[llength $removed_register_cells]} {
    puts $stream "registers_removed\t[llength $removed_register_cells]"
}
if {[llength $clock_moved]} {
    puts $stream "registers_moved_to_another_clock\t[llength $clock_moved]"
}
puts $stream "register_inputs_rewired\t[llength $eco_register_edits]"
puts $stream "spare_cells\t$spare_count"
puts $stream "cells_moved\t$moved"
puts $stream "nets_rerouted\t$rerouted"
close $stream
set stream [open [file join $out_dir eco_cells.tsv] w]
foreach inst $new_cells {
    set kind [expr {[string match spare_* [$inst getName]] ? "spare" : "added"}]
    set box [$inst getBBox]
    puts $stream [format "%s\t%s\t%s\t%.3f\t%.3f" $kind [$inst getName] [[$inst getMaster] getName] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
foreach item [concat $removed $removed_register_cells] {
    puts $stream "removed\t[lindex $item 0]\t[lindex $item 1]"
}
foreach item $clock_moved {
    puts $stream "clock\t[lindex $item 0]\t[lindex $item 1]"
}
close $stream

if {$scan_eco} {
    scan_eco_check $scan_chains
    scan_eco_write $scan_chains [need_env ECO_SCAN_CHAINS_OUT]
    say "wrote the scan chains to [need_env ECO_SCAN_CHAINS_OUT]"
}

write_db [need_env ECO_OUT_DB]
write_verilog [file join $out_dir eco.v]
say "wrote [need_env ECO_OUT_DB]"
