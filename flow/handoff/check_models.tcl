# Check of the timing models

# Arguments: the output pin to compare, then corner=file pairs from slowest
# to fastest, all of one mode
lassign $argv pin
set models [lrange $argv 1 end]
set status 0

proc fail {message} {
    global status
    puts "check_models: FAIL $message"
    set status 1
}

# Count the arcs at the ports and find the pin's clock-to-output delay
set delays {}
foreach model $models {
    lassign [split $model =] corner path
    if {[catch {open $path} input]} {
        fail "cannot read $path"
        continue
    }
    set library ""
    set current ""
    set type ""
    set count [dict create setup_rising 0 hold_rising 0 rising_edge 0]
    set ports [dict create setup_rising {} hold_rising {} rising_edge {}]
    set delay ""
    set wanted 0
    while {[gets $input line] >= 0} {
        if {[regexp {^\s*library\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
            set library $name
        } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
            set current $name
        } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
            if {[dict exists $count $type]} {
                dict incr count $type
                if {$current ni [dict get $ports $type]} {
                    dict lappend ports $type $current
                }
            }
            set wanted [expr {$current eq $pin && $type eq "rising_edge" && $delay eq ""}]
        } elseif {$wanted && [regexp {^\s*cell_rise} $line]} {
            gets $input values
            if {[regexp {^\s*index_1} $values]} {
                gets $input values
            }
            if {![regexp {values\s*\(\s*"\s*([-0-9.eE+]+)} $values -> delay]} {
                fail "$path: unparsed table of $pin: $values"
            }
            set wanted 0
        }
    }
    close $input
    puts [format "check_models: %-14s %-28s setup %3d arcs at %3d pins, hold %3d at %3d, clock to output %3d at %3d" \
        $corner $library \
        [dict get $count setup_rising] [llength [dict get $ports setup_rising]] \
        [dict get $count hold_rising] [llength [dict get $ports hold_rising]] \
        [dict get $count rising_edge] [llength [dict get $ports rising_edge]]]
    foreach kind {setup_rising hold_rising rising_edge} {
        if {[dict get $count $kind] == 0} {
            fail "$path has no $kind arc"
        }
    }
    if {$library ne [file rootname [file tail $path]]} {
        fail "$path names its library $library"
    }
    if {$delay eq ""} {
        fail "$path has no clock-to-output delay at $pin"
    } else {
        dict set delays $corner $delay
    }
}

# Each faster corner must give a clearly shorter clock-to-output delay,
# or the model was written with the slow corner's delays
set previous ""
dict for {corner delay} $delays {
    puts [format "check_models: %s clock to output at %s %.4f ns" $pin $corner $delay]
    if {$previous ne ""} {
        lassign $previous slower slower_delay
        if {$delay > 0.9 * $slower_delay} {
            fail "$pin at $corner takes $delay ns, not clearly under the $slower_delay ns of $slower"
        }
    }
    set previous [list $corner $delay]
}

if {$status} {
    puts "check_models: FAIL"
} else {
    puts "check_models: PASS"
}
exit $status
