# Crossing hold ECO of the 100 MHz grade

proc say {message} {
    puts "hold_eco: $message"
    flush stdout
}

proc need_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "hold_eco: $name is not set"
    }
    return $::env($name)
}

set_thread_count [need_env HOLD_ECO_THREADS]
set out_dir [need_env HOLD_ECO_OUT_DIR]

# Read the routed block with both corners and its constraints
read_db [need_env HOLD_ECO_START_DB]
define_corners slow fast
foreach lib [need_env HOLD_ECO_LIBS] {
    read_liberty -corner slow $lib
}
foreach lib [need_env HOLD_ECO_FAST_LIBS] {
    read_liberty -corner fast $lib
}
set ::clock_tree_built 1
read_sdc [need_env HOLD_ECO_SDC]
source [file join [need_env PLATFORM_DIR] setRC.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -global_routing

# Read the data pins to delay, one per line with the delay cell
set changes {}
set stream [open [need_env HOLD_ECO_CHANGES]]
while {[gets $stream line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line]} {
        continue
    }
    lassign [split $line \t] pin cell reason
    if {[llength [get_pins -quiet $pin]] != 1} {
        error "hold_eco: pin $pin is not in the design"
    }
    if {[[ord::get_db] findMaster $cell] eq "NULL"} {
        error "hold_eco: no cell $cell"
    }
    lappend changes [list $pin $cell]
}
close $stream
if {[llength $changes] == 0} {
    error "hold_eco: the change list is empty"
}

# Take the fill cells and the metal fill off; both are drawn again later
remove_fillers
foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
}
say "fill cells and metal fill removed"

# Note each cell's master and place, to show that only the new cells moved
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
say "[dict size $start_cells] cells in the routed block without fill"

source [file join [need_env ROUTE_HOOKS] pre_global_route.tcl]
global_route -start_incremental

# Put a delay cell in front of each data pin, beside its flip-flop
set touched {}
set index 0
foreach change $changes {
    lassign $change pin cell
    set split [string last / $pin]
    set flop [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    set iterm [$flop findITerm [string range $pin [expr {$split + 1}] end]]
    set old_net [$iterm getNet]
    lappend touched $old_net
    lassign [$flop getLocation] x y
    insert_buffer -load_pins [get_pins $pin] -buffer_cell $cell -buffer_name hold_eco_$index \
        -net_name hold_eco_$index -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    lappend touched [$iterm getNet]
    say "delay $cell in front of $pin"
    incr index
}

# Legalize the new cells with every other cell locked
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] in {PLACED FIRM}} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Stop if any cell of the routed block moved or changed
set moved 0
dict for {name entry} $start_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "hold_eco: $name was removed"
    }
    if {[list [[$inst getMaster] getName] {*}[$inst getLocation]] ne $entry} {
        incr moved
        say "moved or changed: $name"
    }
}
if {$moved > 0} {
    error "hold_eco: $moved cells of the routed block moved or changed"
}
say "no cell of the routed block moved or changed"

# Fill the rows again
filler_placement [need_env HOLD_ECO_FILL_CELLS]

# Route again the nets whose pins changed
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    say "reroute [$net getName]"
}
global_route -end_incremental
detailed_route -output_drc [file join $out_dir hold_route_drc.rpt] -verbose 1 -drc_report_iter_step 5
set antenna_violations [check_antennas -verbose]
for {set round 1} {$round <= 3 && $antenna_violations > 0} {incr round} {
    repair_antennas -ratio_margin 30
    detailed_route -output_drc [file join $out_dir hold_route_drc.rpt] -verbose 1 -drc_report_iter_step 5
    set antenna_violations [check_antennas -verbose]
}
if {$antenna_violations > 0} {
    error "hold_eco: $antenna_violations antenna violations left"
}
global_connect

# Show the hold of each changed path at the fast corner
estimate_parasitics -global_routing
foreach change $changes {
    lassign $change pin cell
    set path [lindex [find_timing_paths -to [get_pins $pin] -path_delay min -corner fast] 0]
    say [format "hold at ff on %s: %.3f ns (routing estimate)" $pin [get_property $path slack]]
    set path [lindex [find_timing_paths -to [get_pins $pin] -path_delay max -corner slow] 0]
    say [format "setup at ss on %s: %.3f ns (routing estimate)" $pin [get_property $path slack]]
}

write_db [need_env HOLD_ECO_OUT_DB]
say "wrote [need_env HOLD_ECO_OUT_DB]"
