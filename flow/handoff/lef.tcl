# Abstract of the block

read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]

# Write the abstract with every routing layer in use blocked over the die
set raw $::env(HANDOFF_LEF).raw
write_abstract_lef -bloat_occupied_layers $raw

# Sum gate and diffusion area on each port net from the cell views
set figures {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set gate 0.0
    set diffusion 0.0
    foreach iterm [$net getITerms] {
        set mterm [$iterm getMTerm]
        foreach pair [$mterm getDiffArea] {
            set diffusion [expr {$diffusion + [lindex $pair 0]}]
        }
        if {[$mterm hasDefaultAntennaModel]} {
            foreach pair [[$mterm getDefaultAntennaModel] getGateArea] {
                set gate [expr {$gate + [lindex $pair 0]}]
            }
        }
    }
    set layer ""
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
        }
    }
    dict set figures [$bterm getName] [list $gate $diffusion $layer]
}

# Block met5 between the supply straps, where the fill lies, and leave the
# straps, which stand as pins, and the margins beyond their ends open, since
# the chip grid joins the straps there
set straps {}
set strap_left ""
set strap_right ""
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} {
                continue
            }
            lappend straps [list [$box yMin] [$box yMax]]
            if {$strap_left eq "" || [$box xMin] < $strap_left} {
                set strap_left [$box xMin]
            }
            if {$strap_right eq "" || [$box xMax] > $strap_right} {
                set strap_right [$box xMax]
            }
        }
    }
}
if {![llength $straps]} {
    puts "handoff: ERROR, no met5 supply straps found"
    exit 1
}
set units [[$block getTech] getDbUnitsPerMicron]
set die [$block getDieArea]
set met5_gaps {}
set bottom [$die yMin]
foreach strap [lsort -integer -index 0 $straps] {
    lassign $strap low high
    if {$low > $bottom} {
        lappend met5_gaps [list $bottom $low]
    }
    set bottom [expr {max($bottom, $high)}]
}
if {$bottom < [$die yMax]} {
    lappend met5_gaps [list $bottom [$die yMax]]
}
puts "handoff: [llength $straps] met5 straps, [llength $met5_gaps] met5 obstructions between them"

# Rewrite the pins with those figures, and the met5 obstructions
set input [open $raw]
set lines [split [string trimright [read $input] \n] \n]
close $input
set output [open $::env(HANDOFF_LEF) w]
set pin ""
set in_obstruction 0
set skip_layer 0
set counts {written 0 none 0 agreed 0 differed 0 added 0}
foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    set keyword [lindex $words 0]
    if {$keyword eq "PIN" && [dict exists $figures [lindex $words 1]]} {
        set pin [lindex $words 1]
        lassign [dict get $figures $pin] gate diffusion layer
        set old {}
    } elseif {$pin ne "" && $keyword eq "END" && [lindex $words 1] eq $pin} {
        set pin ""
    } elseif {$pin ne "" && $keyword in {ANTENNAGATEAREA ANTENNADIFFAREA}} {
        set value [expr {$keyword eq "ANTENNAGATEAREA" ? $gate : $diffusion}]
        dict set old $keyword [lindex $words 1]
        if {abs([lindex $words 1] - $value) < 1e-4} {
            dict incr counts agreed
        } else {
            dict incr counts differed
            puts "handoff: $pin $keyword [lindex $words 1] in the abstract, $value from the cells"
        }
        set on [expr {[lindex $words 2] eq "LAYER" ? [lindex $words 3] : $layer}]
        puts $output [format "    %s %.6f LAYER %s ;" $keyword $value $on]
        continue
    } elseif {$pin ne "" && $keyword eq "PORT"} {
        if {$gate == 0 && $diffusion == 0} {
            dict incr counts none
            puts "handoff: $pin reaches no gate or diffusion"
        } else {
            dict incr counts written
        }
        foreach {name value} [list ANTENNADIFFAREA $diffusion ANTENNAGATEAREA $gate] {
            if {$value > 0 && ![dict exists $old $name]} {
                dict incr counts added
                puts $output [format "    %s %.6f LAYER %s ;" $name $value $layer]
            }
        }
    } elseif {$keyword eq "OBS"} {
        set in_obstruction 1
        puts $output $line
        puts $output "    LAYER met5 ;"
        foreach gap $met5_gaps {
            lassign $gap low high
            puts $output [format "      RECT %.3f %.3f %.3f %.3f ;" [expr {double($strap_left) / $units}] \
                [expr {double($low) / $units}] [expr {double($strap_right) / $units}] [expr {double($high) / $units}]]
        }
        continue
    } elseif {$in_obstruction && $keyword eq "LAYER"} {
        set skip_layer [expr {[lindex $words 1] eq "met5"}]
        if {$skip_layer} {
            continue
        }
    } elseif {$in_obstruction && $keyword eq "END"} {
        set in_obstruction 0
        set skip_layer 0
    } elseif {$skip_layer} {
        continue
    }
    puts $output $line
}
close $output
file delete $raw
puts "handoff: antenna figures on [dict get $counts written] signal pins, [dict get $counts none] pins connect to no gate or diffusion"
puts "handoff: [dict get $counts agreed] figures of the abstract agree with the cells, [dict get $counts differed] differ, [dict get $counts added] added"
puts "handoff: wrote $::env(HANDOFF_LEF)"
