# Clock arrival at the reference pins of the port delays

foreach library $::env(HANDOFF_LIBS) {
    read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_CELL)
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# Collect the reference pins
set pins {}
set input [open $::env(HANDOFF_SDC)]
foreach line [split [read $input] \n] {
    if {[regexp {^set_(input|output)_delay\M.*-reference_pin \[get_pins \{([^\}]*)\}\]} $line -> kind name]} {
        dict set pins $name 1
    }
}
close $input
if {![dict size $pins]} {
    puts "handoff: ERROR, no reference pin in $::env(HANDOFF_SDC)"
    exit 1
}

# Time the block, then write the earliest and latest clock arrival at each
report_worst_slack -max
set output [open $::env(HANDOFF_LATENCY) w]
foreach name [dict keys $pins] {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        puts "handoff: ERROR, reference pin $name is not in the netlist"
        exit 1
    }
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        set found {}
        while {[$paths has_next]} {
            lappend found [sta::time_sta_ui [[$paths next] arrival]]
        }
        $paths finish
        if {![llength $found]} {
            puts "handoff: ERROR, no clock arrives at $name"
            exit 1
        }
        lappend times [tcl::mathfunc::$side {*}$found]
    }
    puts $output "$name $times"
}
close $output
puts "handoff: clock arrival at [dict size $pins] reference pins written to [file tail $::env(HANDOFF_LATENCY)]"
