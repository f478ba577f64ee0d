# Hand-off timing read-back

foreach name {READBACK_ROLE READBACK_LIBS READBACK_NETLIST READBACK_TABLE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "readback: ERROR $name is not set"
        exit 2
    }
}
set role $::env(READBACK_ROLE)
set table_file $::env(READBACK_TABLE)
set work [file dirname $table_file]
set label [file rootname [file tail $table_file]]
set start [clock milliseconds]
proc progress {message} {
    global label start
    puts [format "readback: %-28s %6.1f s  %s" $label [expr {([clock milliseconds] - $start) / 1000.0}] $message]
}
proc stop {message} {
    puts "readback: ERROR $message"
    exit 2
}

set sdc_file [expr {[info exists ::env(READBACK_SDC)] ? $::env(READBACK_SDC) : ""}]
foreach file [concat $::env(READBACK_LIBS) [list $::env(READBACK_NETLIST)] $sdc_file] {
    if {![file readable $file] || [file size $file] == 0} {
        stop "cannot read $file"
    }
}

# Read the Liberty files
foreach lib $::env(READBACK_LIBS) {
    progress "reading $lib"
    if {[catch {read_liberty $lib} message]} {
        stop "$lib does not load: $message"
    }
}

# Take the port list from the netlist's module header
set header {}
set fh [open $::env(READBACK_NETLIST)]
set inside 0
while {[gets $fh line] >= 0} {
    if {[regexp {^\s*module\s+spadebill\M} $line]} {
        set inside 1
    } elseif {$inside && [regexp {^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_][A-Za-z0-9_$]*)\s*;} $line -> direction msb lsb name]} {
        lappend header [list $name $direction $msb $lsb]
    } elseif {$inside && [regexp {^\s*endmodule} $line]} {
        break
    }
}
close $fh
if {![llength $header]} {
    stop "no port declarations of module spadebill in $::env(READBACK_NETLIST)"
}

set table [open $table_file w]
foreach entry $header {
    lassign $entry name direction msb lsb
    if {$msb eq ""} {
        puts $table "netlist $name $direction"
    } else {
        set step [expr {$msb >= $lsb ? -1 : 1}]
        for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
            puts $table "netlist $name\[$bit\] $direction"
        }
    }
}

if {$role eq "model"} {
    # List the model cell's ports, bus bits expanded
    set cells [get_lib_cells -quiet */spadebill]
    if {[llength $cells] != 1} {
        stop "the model Liberty holds [llength $cells] cells named spadebill"
    }
    set cell [lindex $cells 0]
    set library [get_name [$cell liberty_library]]
    puts $table "library $library"
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        if {[$port is_bus] || [$port is_bundle]} {
            set members [$port member_iterator]
            while {[$members has_next]} {
                set member [$members next]
                puts $table "liberty [get_name $member] [get_property $member direction]"
            }
            $members finish
        } else {
            puts $table "liberty [get_name $port] [get_property $port direction]"
        }
    }
    $ports finish

    # Link a one-instance wrapper with the netlist's ports
    set wrapper [file join $work $label.v]
    set fh [open $wrapper w]
    puts $fh "module spadebill_readback ([join [lmap entry $header {lindex $entry 0}] {, }]);"
    foreach entry $header {
        lassign $entry name direction msb lsb
        puts $fh "  $direction [expr {$msb eq "" ? "" : "\[$msb:$lsb\] "}]$name;"
    }
    puts $fh "  spadebill u_block ([join [lmap entry $header {string cat . [lindex $entry 0] ( [lindex $entry 0] )}] {, }]);"
    puts $fh "endmodule"
    close $fh
    progress "linking the model in $wrapper"
    read_verilog $wrapper
    if {![link_design spadebill_readback]} {
        stop "the model does not link"
    }
} elseif {$role eq "flat"} {
    progress "reading $::env(READBACK_NETLIST)"
    read_verilog $::env(READBACK_NETLIST)
    if {![link_design spadebill]} {
        stop "$::env(READBACK_NETLIST) does not link"
    }
    progress "linked [llength [get_cells *]] instances"
    if {![info exists ::env(READBACK_SPEF)] || ![file readable $::env(READBACK_SPEF)]} {
        stop "cannot read the parasitics [expr {[info exists ::env(READBACK_SPEF)] ? $::env(READBACK_SPEF) : {}}]"
    }
    progress "reading $::env(READBACK_SPEF)"
    if {![read_spef $::env(READBACK_SPEF)]} {
        stop "$::env(READBACK_SPEF) does not read"
    }
} else {
    stop "READBACK_ROLE is $role, not model or flat"
}

# Clock latency of the reference pins, as the flat run of this mode and
# corner measured it
set latencies {}
if {$role eq "model" && [info exists ::env(READBACK_LATENCY)]} {
    if {![file readable $::env(READBACK_LATENCY)]} {
        stop "cannot read the flat run's latencies $::env(READBACK_LATENCY)"
    }
    set fh [open $::env(READBACK_LATENCY)]
    foreach line [split [read $fh] \n] {
        if {[lindex $line 0] eq "latency"} {
            dict set latencies [lindex $line 1] [lrange $line 2 3]
        }
    }
    close $fh
}

# Turn a delay against a reference pin inside the block into a number
# against the clock port, the pin's latency added to an input delay and taken
# from an output delay
proc resolve_reference {line kind pin} {
    global latencies
    if {![dict exists $latencies $pin]} {
        stop "no flat latency for the reference pin $pin"
    }
    lassign [dict get $latencies $pin] early late
    set latency [expr {[regexp {\s-min\M} $line] ? $early : $late}]
    regexp {^(\s*set_\w+_delay\s+)(\S+)(.*)$} $line -> head delay tail
    regsub {\s-reference_pin\s+\[get_pins\s+\{[^\}]*\}\]} $tail "" tail
    set delay [expr {$kind eq "input" ? $delay + $latency : $delay - $latency}]
    return "$head[format %.6f $delay]$tail"
}

# Stop here for a model that is only loaded and listed
if {$sdc_file eq ""} {
    close $table
    progress "done, no constraints read"
    exit 0
}

# Constraints
# The models were written without the SDC's driving cells, so both runs drop
# them, and current_design, which names the flat top. write_timing_model also
# ignores set_timing_derate, so the models hold nominal delays: the strict
# comparison runs without derates, and a second pass with them shows what the
# models leave out.
set fh [open $sdc_file]
set text [regsub -all {\\\n} [read $fh] " "]
close $fh
set kept {}
set derates {}
set references {}
foreach line [split $text \n] {
    if {[regexp {^\s*(set_driving_cell|current_design)\M} $line]} {
        continue
    } elseif {[regexp {^\s*set_timing_derate\M} $line]} {
        lappend derates $line
        continue
    }
    if {[regexp {^\s*set_(input|output)_delay\M.*-reference_pin\s+\[get_pins\s+\{([^\}]*)\}\]} $line -> kind pin]} {
        dict set references $pin 1
        if {$role eq "model"} {
            set line [resolve_reference $line $kind $pin]
        }
    }
    lappend kept $line
}
set sdc [file join $work $label.sdc]
set fh [open $sdc w]
puts $fh [join $kept \n]
close $fh
progress "reading $sdc_file without driving cells and derates"
if {[catch {read_sdc $sdc} message]} {
    stop "$sdc_file does not read: $message"
}

# Ports as the constraints see them
foreach port [get_ports *] {
    puts $table "sdc [get_full_name $port] [get_property $port direction]"
}

# Worst setup and hold slack at each port, and what bounds it
proc port_slacks {kind} {
    global table
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set pin [sta::find_pin $name]
        if {[sta::is_clock_src $pin]} {
            set class clock
        } elseif {[sta::pin_case_logic_value $pin] ne "X"} {
            set class constant
        } else {
            set class data
        }
        set setup [get_property $port slack_max]
        set hold [get_property $port slack_min]
        # A port that ends no path (an unused address bit, say) reads a
        # finite slack in the flat run, so ask for its paths
        if {$class eq "data" && $setup ne "INF"} {
            if {[get_property $port direction] eq "input"} {
                set ends [find_timing_paths -from $port -path_delay max]
            } else {
                set ends [find_timing_paths -to $port -path_delay max]
            }
            if {![llength $ends]} {
                set class unused
                set setup INF
                set hold INF
            } elseif {[[lindex $ends 0] is_path_delay]} {
                set class max_delay
            }
        }
        puts $table "$kind $name $class $setup $hold"
    }
}
progress "timing without derates"
port_slacks nominal
# Record the latency of each reference pin for the model runs
if {$role eq "flat"} {
    foreach name [dict keys $references] {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
            stop "reference pin $name is not in the netlist"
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
                stop "no clock arrives at the reference pin $name"
            }
            lappend times [tcl::mathfunc::$side {*}$found]
        }
        puts $table "latency $name $times"
    }
    progress "[dict size $references] reference pins measured"
}

progress "timing with the SDC's derates"
foreach line $derates {
    eval $line
}
port_slacks derated
close $table
progress "done, [llength [get_ports *]] ports"
