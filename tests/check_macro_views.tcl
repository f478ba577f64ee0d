# Check of the scaled macro views

set usage "usage: tclsh check_macro_views.tcl -kit LIB -view LIB -scale FACTOR ?-no_pin_limit?"
set kit_path ""
set view_path ""
set scale ""
set no_pin_limit 0

set arguments $argv
while {[llength $arguments] > 0} {
    set arguments [lassign $arguments option]
    switch -- $option {
        -kit { set arguments [lassign $arguments kit_path] }
        -view { set arguments [lassign $arguments view_path] }
        -scale { set arguments [lassign $arguments scale] }
        -no_pin_limit { set no_pin_limit 1 }
        default {
            puts stderr $usage
            exit 2
        }
    }
}
if {$kit_path eq "" || $view_path eq "" || ![string is double -strict $scale]} {
    puts stderr $usage
    exit 2
}

set problems {}

proc problem {message} {
    lappend ::problems $message
}

proc give_up {message} {
    puts "check_macro_views: FAIL: $message"
    exit 1
}

# Read one Liberty file into a tree of statements
proc load_liberty {path} {
    if {![file isfile $path] || ![file readable $path]} {
        give_up "cannot read $path"
    }
    set channel [open $path r]
    set text [read $channel]
    close $channel

    set pattern {/\*(?:[^*]|\*+[^*/])*\*+/|"(?:[^"\\]|\\.)*"|\\[ \t]*\r?\n|\s+|[(){}:;,]|(?:[^\s(){}:;,"\\\[]|\[[^\]]*\])+|.}
    set tokens {}
    set line 1
    foreach range [regexp -all -inline -indices $pattern $text] {
        set word [string range $text {*}$range]
        set here $line
        incr line [regexp -all \n $word]
        if {[regexp {^(/\*|\\|\s)} $word]} {
            continue
        }
        if {![regexp {^("|[(){}:;,]$|[^\s(){}:;,"\\\[])} $word]} {
            give_up "$path:$here: unparsed text '$word'"
        }
        lappend tokens [list $word $here]
    }

    # Build groups on a stack; each entry is a statement being filled
    set stack [list [dict create kind root name "" arguments {} line 0 children {}]]
    set index 0
    set count [llength $tokens]
    while {$index < $count} {
        lassign [lindex $tokens $index] word line
        if {$word eq "\}"} {
            if {[llength $stack] < 2} {
                give_up "$path:$line: unparsed '\}'"
            }
            set group [lindex $stack end]
            set stack [lrange $stack 0 end-1]
            set parent [lindex $stack end]
            dict lappend parent children $group
            lset stack end $parent
            incr index
            continue
        }
        if {[regexp {^("|[(){}:;,]$)} $word]} {
            give_up "$path:$line: unparsed statement at '$word'"
        }
        set name $word
        set next [lindex $tokens [expr {$index + 1}] 0]
        if {$next eq ":"} {
            set value [lindex $tokens [expr {$index + 2}] 0]
            if {$value eq "" || [regexp {^[(){}:;,]$} $value]} {
                give_up "$path:$line: unparsed value of '$name'"
            }
            incr index 3
            if {[lindex $tokens $index 0] eq ";"} {
                incr index
            }
            set statement [dict create kind simple name $name value $value line $line]
        } elseif {$next eq "("} {
            set values {}
            incr index 2
            while {[set word [lindex $tokens $index 0]] ne ")"} {
                if {$word eq "" || [regexp {^[(){}:;]$} $word]} {
                    give_up "$path:$line: unparsed arguments of '$name'"
                }
                if {$word ne ","} {
                    lappend values $word
                }
                incr index
            }
            incr index
            if {[lindex $tokens $index 0] eq "\{"} {
                lappend stack [dict create kind group name $name arguments $values line $line children {}]
                incr index
                continue
            }
            if {[lindex $tokens $index 0] eq ";"} {
                incr index
            }
            set statement [dict create kind complex name $name arguments $values line $line]
        } else {
            give_up "$path:$line: unparsed statement '$name'"
        }
        set parent [lindex $stack end]
        dict lappend parent children $statement
        lset stack end $parent
    }
    if {[llength $stack] != 1} {
        give_up "$path: file ends inside a group"
    }
    set top [dict get [lindex $stack 0] children]
    if {[llength $top] != 1 || [dict get [lindex $top 0] name] ne "library"} {
        give_up "$path: expected one library group"
    }
    return [lindex $top 0]
}

# Parse a printed number; give its value and half a unit of its last digit
proc printed_number {text} {
    if {![regexp {^[+-]?([0-9]*)\.?([0-9]*)(?:[eE]([+-]?[0-9]+))?$} $text -> whole fraction exponent]
        || "$whole$fraction" eq ""} {
        return {}
    }
    if {$exponent eq ""} {
        set exponent 0
    }
    set last_digit [expr {[scan $exponent %d] - [string length $fraction]}]
    return [list [expr {double($text)}] [expr {0.5 * pow(10.0, $last_digit)}]]
}

proc same_word {left right} {
    if {$left eq $right} {
        return 1
    }
    set left [printed_number [string trim $left \"]]
    set right [printed_number [string trim $right \"]]
    return [expr {$left ne {} && $right ne {} && [lindex $left 0] == [lindex $right 0]}]
}

proc signature {statement} {
    return "[dict get $statement name]([join [dict get $statement arguments] ,])"
}

# Hold one table to the kit's times the scale
proc check_table {where kit view} {
    global scale tables values ratios
    set kit_rows [dict get $kit arguments]
    set view_rows [dict get $view arguments]
    if {[llength $kit_rows] != [llength $view_rows]} {
        problem "$where: [llength $view_rows] rows, the kit has [llength $kit_rows]"
        return
    }
    incr tables
    set row 0
    foreach kit_row $kit_rows view_row $view_rows {
        incr row
        set kit_entries [split [string trim $kit_row \"] ,]
        set view_entries [split [string trim $view_row \"] ,]
        if {[llength $kit_entries] != [llength $view_entries]} {
            problem "$where: row of [llength $view_entries] entries, the kit has [llength $kit_entries]"
            continue
        }
        set column 0
        foreach kit_entry $kit_entries view_entry $view_entries {
            incr column
            set kit_number [printed_number [string trim $kit_entry]]
            set view_number [printed_number [string trim $view_entry]]
            if {$kit_number eq {}} {
                give_up "$where: unparsed table value '[string trim $kit_entry]' in the kit"
            }
            if {$view_number eq {}} {
                give_up "$where: unparsed table value '[string trim $view_entry]' in the view"
            }
            lassign $kit_number kit_value
            lassign $view_number view_value rounding
            set expected [expr {$kit_value * $scale}]
            incr values

            # Allow the rounding of the printed digits, but never more than 0.05%
            set allowed [expr {min($rounding, 5e-4 * abs($expected)) + 1e-12}]
            if {abs($view_value - $expected) > $allowed} {
                set ratio [expr {$kit_value == 0 ? "-" : [format %.4g [expr {$view_value / $kit_value}]]}]
                dict incr ratios $ratio
                problem "$where\[$row,$column\]: [string trim $view_entry] is not $scale x [string trim $kit_entry]"
            }
        }
    }
}

# Walk both trees side by side
proc compare {where kit view inside_timing} {
    global no_pin_limit removed kit_name view_name
    set kind [dict get $kit kind]
    set name [dict get $kit name]
    if {[dict get $view kind] ne $kind || [dict get $view name] ne $name} {
        problem "$where: view has [signature $view] where the kit has [signature $kit]"
        return
    }
    if {$kind eq "simple"} {
        if {![same_word [dict get $kit value] [dict get $view value]]} {
            problem "$where: $name is [dict get $view value], the kit's is [dict get $kit value]"
        }
        return
    }
    set kit_arguments [dict get $kit arguments]
    set view_arguments [dict get $view arguments]
    if {$kind eq "complex" && $name eq "values" && $inside_timing} {
        check_table $where $kit $view
        return
    }
    if {$name eq "library"} {
        set kit_name [lindex $kit_arguments 0]
        set view_name [lindex $view_arguments 0]
        set kit_arguments [lrange $kit_arguments 1 end]
        set view_arguments [lrange $view_arguments 1 end]
        if {$kit_name eq $view_name} {
            problem "library: view keeps the kit's name $kit_name"
        }
    }
    if {[llength $kit_arguments] != [llength $view_arguments]} {
        problem "$where: view has [signature $view] where the kit has [signature $kit]"
        return
    }
    foreach left $kit_arguments right $view_arguments {
        if {![same_word $left $right]} {
            problem "$where: view has [signature $view] where the kit has [signature $kit]"
            return
        }
    }
    if {$kind ne "group"} {
        return
    }

    # Drop the address and mask pins' slew limit from what the view must hold
    set expected {}
    foreach child [dict get $kit children] {
        if {$no_pin_limit && $name in {bus pin} && [regexp {^(addr|wmask)[0-9]} [lindex $kit_arguments 0]]
            && [dict get $child kind] eq "simple" && [dict get $child name] eq "max_transition"} {
            incr removed
            continue
        }
        lappend expected $child
    }
    set actual [dict get $view children]
    if {[llength $expected] != [llength $actual]} {
        set kit_list [lmap child $expected {signature_or_attribute $child}]
        set view_list [lmap child $actual {signature_or_attribute $child}]
        set missing [lmap item $kit_list {expr {$item in $view_list ? [continue] : $item}}]
        set added [lmap item $view_list {expr {$item in $kit_list ? [continue] : $item}}]
        problem "$where: [llength $actual] statements, the kit has [llength $expected]; missing {$missing}, added {$added}"
        return
    }
    set timing [expr {$inside_timing || $name eq "timing"}]
    set position 0
    foreach left $expected right $actual {
        incr position
        compare "$where/[signature_or_attribute $left]#$position" $left $right $timing
    }
}

proc signature_or_attribute {statement} {
    if {[dict get $statement kind] eq "simple"} {
        return "[dict get $statement name]:[dict get $statement value]"
    }
    if {[dict get $statement name] eq "values"} {
        return values
    }
    return [signature $statement]
}

puts "check_macro_views: kit $kit_path"
puts "check_macro_views: view $view_path, expected scale $scale[expr {$no_pin_limit ? ", address and mask slew limits removed" : ""}]"
set kit [load_liberty $kit_path]
set view [load_liberty $view_path]

set tables 0
set values 0
set removed 0
set ratios {}
set kit_name ""
set view_name ""
compare library $kit $view 0

if {$tables == 0} {
    problem "no timing tables found"
}
if {$no_pin_limit && $removed == 0} {
    problem "the kit has no slew limit on address or mask pins to remove"
}

if {[llength $problems] > 0} {
    foreach message [lrange $problems 0 9] {
        puts "check_macro_views: $message"
    }
    if {[llength $problems] > 10} {
        puts "check_macro_views: ... [expr {[llength $problems] - 10}] more"
    }
    if {[dict size $ratios] > 0} {
        set off [tcl::mathop::+ {*}[dict values $ratios]]
        puts "check_macro_views: FAIL: $off of $values table values off the $scale scale (ratios seen: [dict keys $ratios])"
    }
    puts "check_macro_views: FAIL: [llength $problems] differences"
    exit 1
}
puts "check_macro_views: library $kit_name renamed $view_name"
puts "check_macro_views: $tables tables, $values values at exactly ${scale}x[expr {$no_pin_limit ? ", $removed slew limits removed" : ""}]"
puts "check_macro_views: PASS"
