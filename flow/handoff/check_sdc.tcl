# Check that written constraints load in plain static timing

foreach library $::env(HANDOFF_LIBS) {
    read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_CELL)

# Refuse a file that sources another or calls the arrival helper
set input [open $::env(HANDOFF_SDC)]
set number 0
set refused 0
while {[gets $input line] >= 0} {
    incr number
    if {[regexp {^\s*source\M|at_mean_arrival|mean_clock_arrival|clock_arrival::} $line]} {
        puts "check_sdc: FAIL line $number: [string trim $line]"
        set refused 1
    }
}
close $input
if {$refused} {
    exit 1
}

# Load the constraints with no helper procedure defined
foreach name {at_mean_arrival mean_clock_arrival} {
    if {[info commands $name] ne ""} {
        puts "check_sdc: FAIL $name is defined before the constraints are read"
        exit 1
    }
}
if {[catch {read_sdc $::env(HANDOFF_SDC)} message]} {
    puts "check_sdc: FAIL [file tail $::env(HANDOFF_SDC)] does not load: $message"
    exit 1
}

# Time it without parasitics to see that every reference resolves
set clocks [llength [all_clocks]]
puts "check_sdc: [file tail $::env(HANDOFF_SDC)] loaded with $clocks clocks"
report_worst_slack -max
report_worst_slack -min
puts "check_sdc: PASS"
