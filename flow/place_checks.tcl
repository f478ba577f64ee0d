# Placed design checks

foreach name {RESULTS_DIR REPORTS_DIR PLATFORM_DIR PLACE_CHECK_LIBS PLACE_CHECK_SDC} {
    if {![info exists ::env($name)]} {
        puts "place checks: $name is not set"
        exit 1
    }
}

set failures 0
proc fail {message} {
    global failures
    puts "place checks: FAIL: $message"
    incr failures
}

# Read the placed design and its libraries
foreach lib $::env(PLACE_CHECK_LIBS) {
    read_liberty $lib
}
read_db [file join $::env(RESULTS_DIR) 3_place.odb]
set block [ord::get_db_block]

# Read the constraints and count what they leave unmatched
set sdc_log [file join $::env(REPORTS_DIR) place_checks_sdc.log]
sta::redirect_file_begin $sdc_log
read_sdc $::env(PLACE_CHECK_SDC)
sta::redirect_file_end
set unmatched 0
set log [open $sdc_log]
while {[gets $log line] >= 0} {
    if {[regexp {not found|matches nothing|no .* matched} $line]} {
        puts "place checks: $line"
        incr unmatched
    }
}
close $log
if {$unmatched > 0} {
    fail "$unmatched constraints match nothing"
}
puts "place checks: constraints read, $unmatched unmatched"

# Find unconstrained endpoints
source [file join $::env(PLATFORM_DIR) setRC.tcl]
estimate_parasitics -placement
set setup_log [file join $::env(REPORTS_DIR) place_checks_setup.log]
sta::redirect_file_begin $setup_log
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
sta::redirect_file_end
set log [open $setup_log]
set setup_lines [split [string trim [read $log]] "\n"]
close $log

# Leave out the spare flip-flops, whose clock pins are tied off until a fix
# uses them, when the layout carries spares
if {[info exists ::env(PLACE_CHECK_SPARES)] && $::env(PLACE_CHECK_SPARES) ne ""} {
    set spares {}
    set stream [open $::env(PLACE_CHECK_SPARES)]
    gets $stream
    while {[gets $stream line] >= 0} {
        lappend spares [lindex [split $line \t] 0]
    }
    close $stream
    if {[llength $spares] == 0} {
        fail "the spare list $::env(PLACE_CHECK_SPARES) is empty"
    }
    set kept {}
    set unclocked 0
    set spare_pins 0
    foreach line $setup_lines {
        if {[regexp {^Warning: There are ([0-9]+) unclocked register/latch pins} $line -> unclocked]} {
            continue
        }
        if {[regexp {^  (\S+)/CLK$} $line -> instance] && $instance in $spares} {
            incr spare_pins
            continue
        }
        lappend kept $line
    }
    if {$unclocked != $spare_pins} {
        lappend kept "Warning: [expr {$unclocked - $spare_pins}] unclocked register/latch pins besides the spares"
    }
    puts "place checks: $spare_pins unclocked spare flip-flop pins left out"
    set setup_lines $kept
}
set setup_issues [llength [lsearch -all -regexp $setup_lines {^Warning|unconstrained|no clock|loop}]]
if {$setup_issues > 0} {
    foreach line [lrange $setup_lines 0 20] {
        puts "place checks: $line"
    }
    fail "check_setup reports $setup_issues findings"
}
puts "place checks: check_setup clean"

# Hold every macro inside the core, on the grid, placed and apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    lappend macros $inst
    set box [$inst getBBox]
    set name [$inst getName]
    if {![string match "*FIRM" [$inst getPlacementStatus]] && [$inst getPlacementStatus] ne "FIXED"} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    set origin [$inst getOrigin]
    if {[lindex $origin 0] % $grid != 0 || [lindex $origin 1] % $grid != 0} {
        fail "macro $name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MX}} {
        fail "macro $name has orientation [$inst getOrient]"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [[lindex $macros $i] getBBox]
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}
set macros_planned [expr {[info exists ::env(MACRO_COUNT)] ? $::env(MACRO_COUNT) : 8}]
if {[llength $macros] != $macros_planned} {
    fail "[llength $macros] macros, expected $macros_planned"
}
puts "place checks: [llength $macros] macros checked"

# Check the placement of every cell
if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
}

# Every supply pin on its net, and each supply net in one piece
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
            if {$unconnected <= 10} {
                puts "place checks: [$inst getName]/[[$iterm getMTerm] getName] is on no net"
            }
        }
    }
}
if {$unconnected > 0} {
    fail "$unconnected supply pins on no net"
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        if {[catch {check_power_grid -net [$net getName]} message]} {
            fail "supply net [$net getName]: $message"
        }
    }
}
puts "place checks: supply pins connected"

# Write the placed netlist for the equivalence proof
write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__fill_*} \
    [file join $::env(RESULTS_DIR) 3_place.v]

if {$failures > 0} {
    puts "place checks: FAIL, $failures findings"
    exit 1
}
puts "place checks: PASS"
