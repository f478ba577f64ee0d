# Timing model of one mode at one corner

foreach library $::env(HANDOFF_LIBS) {
    read_liberty $library
}
foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
read_def $::env(HANDOFF_DEF)
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)

# Find the inputs that the constraints bound by set_max_delay without clock latency
set input [open $::env(HANDOFF_SDC)]
set text [regsub -all {\\\n} [read $input] " "]
close $input
set bounded {}
foreach line [split $text \n] {
    set at [string first " -from " $line]
    if {![regexp {^\s*set_max_delay\M} $line] || ![regexp {\s-ignore_clock_latency\M} $line] || $at < 0} {
        continue
    }
    set from [string range $line $at+6 end]
    regsub {\s-(to|through|rise_to|fall_to)\M.*$} $from "" from
    foreach {match braced plain} [regexp -all -inline {get_ports\s+(?:\{([^\}]*)\}|([^\s\]]+))} $from] {
        foreach port [get_ports -quiet "$braced$plain"] {
            if {[get_full_name $port] ni $bounded} {
                lappend bounded [get_full_name $port]
            }
        }
    }
}

# Find the registers that those inputs reach through buffers and gates
set sequential {}
foreach cell [all_registers -cells] {
    dict set sequential [get_full_name $cell] 1
}
set registers {}
foreach name $bounded {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
        puts "handoff: ERROR, no net named after the port $name"
        exit 1
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set seen {}
    while {[llength $loads]} {
        set next {}
        foreach pin $loads {
            set instance [$pin instance]
            set cell [get_full_name $instance]
            if {[dict exists $seen $cell]} {
                continue
            }
            dict set seen $cell 1
            if {[dict exists $sequential $cell]} {
                dict set registers $cell $instance
                continue
            }
            foreach output [get_pins -quiet -of_objects $instance -filter "direction == output"] {
                set net [get_nets -quiet -of_objects $output]
                if {$net ne ""} {
                    lappend next {*}[get_pins -quiet -of_objects $net -filter "direction == input"]
                }
            }
        }
        set loads $next
    }
}

# Zero the clock latency at those registers. The writer takes the block's
# clock latency off every check arc, also where the constraints ignore it, so
# the recovery arcs of the reset pins read that latency more slack than flat
# timing. With the pin latency they hold the data delay and the recovery time
# alone, as flat timing does, and the clock slew stays as built.
set clock_pins {}
dict for {cell instance} $registers {
    set found [get_pins -quiet -of_objects $instance -filter "is_register_clock"]
    if {[llength $found] != 1} {
        puts "handoff: ERROR, register $cell has [llength $found] clock pins"
        exit 1
    }
    lappend clock_pins {*}$found
}
if {[llength $clock_pins]} {
    set_clock_latency 0 $clock_pins
    puts "handoff: clock latency zero at the [llength $clock_pins] registers of [join $bounded {, }]"
}

# Write the model of the only corner loaded
puts "handoff: writing $::env(HANDOFF_LIBRARY)"
write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name $::env(HANDOFF_CELL) $::env(HANDOFF_MODEL)

# Drop the supply nets, which the writer gives as plain input pins; the
# abstract carries them as supply pins
set input [open $::env(HANDOFF_MODEL)]
set lines [split [read $input] \n]
close $input
set kept {}
set dropped 0
set skip 0
foreach line $lines {
    if {[regexp {^\s*pin\("(VDD|VSS)"\) \{} $line]} {
        set skip 1
        incr dropped
    } elseif {$skip && [regexp {^\s*\}\s*$} $line]} {
        set skip 0
    } elseif {$skip && ![regexp {^\s*(direction|capacitance)\s*:} $line]} {
        puts "handoff: ERROR, a supply pin of the model holds more than a direction: $line"
        exit 1
    } elseif {!$skip} {
        lappend kept $line
    }
}
if {$dropped != 2} {
    puts "handoff: ERROR, found $dropped of the two supply pins in the model"
    exit 1
}
set text [join $kept \n]
set output [open $::env(HANDOFF_MODEL) w]
puts -nonewline $output $text
close $output
puts "handoff: wrote $::env(HANDOFF_MODEL) without its two supply pins"

# Check the registers against the timing paths, only once the model is
# written: a path search ahead of the writer changed its clock-to-output arcs
# by 0.13 ns
set ends {}
foreach name $bounded {
    foreach end [find_timing_paths -from [get_ports $name] -path_delay max -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set pin [get_property $end endpoint]
        if {![$end is_path_delay]} {
            puts "handoff: ERROR, the path from $name to [get_full_name $pin] is not bounded by set_max_delay"
            file delete $::env(HANDOFF_MODEL)
            exit 1
        }
        dict set ends [get_full_name [$pin instance]] 1
    }
}
if {[lsort [dict keys $ends]] ne [lsort [dict keys $registers]]} {
    puts "handoff: ERROR, the reset pins end at [dict size $ends] registers, [dict size $registers] were found"
    file delete $::env(HANDOFF_MODEL)
    exit 1
}

# Refuse the pin latency where another port reaches those registers, since
# its arcs would lose the clock latency too. Each search is judged before the
# next, which frees the paths of the one before.
proc refuse_shared {paths} {
    if {[llength $paths]} {
        set path [lindex $paths 0]
        puts "handoff: ERROR, [get_full_name [get_property $path startpoint]] to\
            [get_full_name [get_property $path endpoint]] passes a register of the reset pins"
        file delete $::env(HANDOFF_MODEL)
        exit 1
    }
}
if {[llength $clock_pins]} {
    set others {}
    foreach port [all_inputs -no_clocks] {
        if {[get_full_name $port] ni $bounded} {
            lappend others $port
        }
    }
    set data_pins {}
    foreach pin [get_pins -of_objects [dict values $registers] -filter "direction == input"] {
        if {$pin ni $clock_pins} {
            lappend data_pins $pin
        }
    }
    refuse_shared [find_timing_paths -unconstrained -from $others -to $data_pins -group_path_count 1]
    refuse_shared [find_timing_paths -unconstrained -from $clock_pins -to [all_outputs] -group_path_count 1]
    puts "handoff: the reset pins end at those [dict size $registers] registers alone, and no other port reaches them"
}
