# Port delays as numbers against the clock ports

lassign $argv source slow_latency fast_latency target

# Read the earliest and latest arrival at each reference pin
proc read_latency {file} {
    set table {}
    set input [open $file]
    foreach line [split [string trim [read $input]] \n] {
        lassign $line name early late
        dict set table $name [list $early $late]
    }
    close $input
    return $table
}
set slow [read_latency $slow_latency]
set fast [read_latency $fast_latency]

# Add the latest arrival at ss to each maximum delay, and the earliest at ff to
# each minimum delay, so that setup at ss and hold at ff are timed exactly
set input [open $source]
set lines [split [read $input] \n]
close $input
set output [open $target w]
puts $output "# Port delays resolved against the clock ports: maximum delays with the clock"
puts $output "# arrival at ss, minimum delays with the arrival at ff. Setup at ss and hold at"
puts $output "# ff are timed exactly. At other corners the delays are off by the change in"
puts $output "# clock arrival: hold at ss reads about 1.8 ns worse than it is."
set resolved 0
foreach line $lines {
    if {[regexp {^set_(input|output)_delay ([-0-9.]+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\] (.*)$} $line -> kind delay head pin tail]} {
        if {[regexp {(^| )-max( |$)} "$head $tail"]} {
            set latency [lindex [dict get $slow $pin] 1]
        } elseif {[regexp {(^| )-min( |$)} "$head $tail"]} {
            set latency [lindex [dict get $fast $pin] 0]
        } else {
            puts "resolve_sdc: ERROR, neither -min nor -max in: $line"
            exit 1
        }
        set delay [expr {$kind eq "input" ? $delay + $latency : $delay - $latency}]
        set line [format "set_%s_delay %.6f %s %s" $kind $delay $head $tail]
        incr resolved
    } elseif {[string match *-reference_pin* $line]} {
        puts "resolve_sdc: ERROR, unparsed line: $line"
        exit 1
    }
    puts $output $line
}
close $output
puts "handoff: $resolved port delays resolved to numbers in [file tail $target]"
