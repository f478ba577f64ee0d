# SRAM macro views

set kit_dir [file join $env(PDK_ROOT) sky130A libs.ref sky130_sram_macros]
set out_dir build/views
set macros {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set kit_corner TT_1p8V_25C

# The macros have a typical view only, so their arcs are scaled to the
# design's slow and fast corners.
set corner_scale [dict create ss_100C_1v60 1.25 ff_n40C_1v95 0.8]

set antenna_line "ANTENNAGATEAREA 0.06 ;"

foreach {option value} $argv {
    switch -- $option {
        -kit_dir { set kit_dir $value }
        -out_dir { set out_dir $value }
        -macros { set macros $value }
        -scale {
            # Replace one corner's scale, for tests of the view check
            lassign [split $value =] corner scale
            if {![dict exists $corner_scale $corner] || ![string is double -strict $scale]} {
                error "macro_views: bad -scale '$value'"
            }
            dict set corner_scale $corner $scale
        }
        default { error "macro_views: unknown option '$option'" }
    }
}

proc fail {message} {
    puts stderr "macro_views: ERROR: $message"
    exit 1
}

proc read_file {path} {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_file {path text} {
    set channel [open $path.tmp w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $path.tmp $path
}

proc line_of {text offset} {
    return [expr {[regexp -all \n [string range $text 0 $offset]] + 1}]
}

# Split Liberty text into tokens with their offsets
proc tokenize {text path} {
    set pattern {/\*(?:[^*]|\*+[^*/])*\*+/|"(?:[^"\\]|\\.)*"|\\[ \t]*\r?\n|\s+|[(){}:;,]|(?:[^\s(){}:;,"\\\[]|\[[^\]]*\])+|.}
    set tokens {}
    foreach range [regexp -all -inline -indices $pattern $text] {
        lassign $range first last
        set word [string range $text $first $last]
        switch -regexp -- $word {
            {^/\*} - {^\\} - {^\s} { continue }
            {^"} { set kind string }
            {^[(){}:;,]$} { set kind punct }
            {^[^\s(){}:;,"\\\[]} { set kind word }
            default { fail "$path:[line_of $text $first]: unparsed character '$word'" }
        }
        lappend tokens [list $kind $word $first $last]
    }
    return $tokens
}

# Parse tokens into statements: group, complex or simple attribute
proc parse_statements {path text tokens indexName closing} {
    upvar 1 $indexName index
    set statements {}
    set count [llength $tokens]
    while {$index < $count} {
        lassign [lindex $tokens $index] kind word first
        if {$kind eq "punct" && $word eq "\}"} {
            if {!$closing} {
                fail "$path:[line_of $text $first]: unexpected '\}'"
            }
            return $statements
        }
        if {$kind ne "word"} {
            fail "$path:[line_of $text $first]: unparsed statement at '$word'"
        }
        set name $word
        set start $first
        incr index
        lassign [lindex $tokens $index] kind word first last
        if {$word eq ":"} {
            incr index
            set value [lindex $tokens $index]
            if {[lindex $value 0] ni {word string}} {
                fail "$path:[line_of $text $first]: no value for '$name'"
            }
            incr index
            set end [lindex $value 3]
            if {[lindex $tokens $index 1] eq ";"} {
                set end [lindex $tokens $index 3]
                incr index
            }
            lappend statements [dict create kind simple name $name value [lindex $value 1] \
                value_range [lrange $value 2 3] start $start end $end]
            continue
        }
        if {$word ne "("} {
            fail "$path:[line_of $text $first]: unparsed statement '$name'"
        }
        incr index
        set arguments {}
        set ranges {}
        while 1 {
            lassign [lindex $tokens $index] kind word first last
            if {$word eq ")"} {
                break
            }
            if {$kind ni {word string}} {
                fail "$path:[line_of $text $first]: unparsed argument '$word' of '$name'"
            }
            lappend arguments $word
            lappend ranges [list $first $last]
            incr index
            set separator [lindex $tokens $index 1]
            if {$separator eq ","} {
                incr index
            } elseif {$separator ne ")"} {
                fail "$path:[line_of $text $first]: unparsed arguments of '$name'"
            }
        }
        set end $last
        incr index
        if {[lindex $tokens $index 1] eq "\{"} {
            incr index
            set children [parse_statements $path $text $tokens index 1]
            if {$index >= $count} {
                fail "$path: group '$name' is not closed"
            }
            set end [lindex $tokens $index 3]
            incr index
            lappend statements [dict create kind group name $name arguments $arguments \
                ranges $ranges children $children start $start end $end]
            continue
        }
        if {[lindex $tokens $index 1] eq ";"} {
            set end [lindex $tokens $index 3]
            incr index
        }
        lappend statements [dict create kind complex name $name arguments $arguments \
            ranges $ranges start $start end $end]
    }
    if {$closing} {
        fail "$path: file ends inside a group"
    }
    return $statements
}

proc parse_liberty {path text} {
    set tokens [tokenize $text $path]
    set index 0
    set statements [parse_statements $path $text $tokens index 0]
    if {[llength $statements] != 1 || [dict get [lindex $statements 0] name] ne "library"} {
        fail "$path: expected one library group"
    }
    return [lindex $statements 0]
}

# Multiply two decimal numbers exactly
proc decimal_parts {number} {
    if {![regexp {^([+-]?)([0-9]*)\.?([0-9]*)(?:[eE]([+-]?[0-9]+))?$} $number -> sign whole fraction exponent]
        || "$whole$fraction" eq ""} {
        return {}
    }
    set digits [string trimleft "$whole$fraction" 0]
    if {$digits eq ""} {
        set digits 0
    }
    if {$exponent eq ""} {
        set exponent 0
    }
    set exponent [expr {[scan $exponent %d] - [string length $fraction]}]
    set mantissa [expr {$sign eq "-" ? -$digits : $digits}]
    return [list $mantissa $exponent]
}

proc decimal_multiply {number scale} {
    set left [decimal_parts $number]
    set right [decimal_parts $scale]
    if {$left eq {} || $right eq {}} {
        return {}
    }
    set mantissa [expr {[lindex $left 0] * [lindex $right 0]}]
    set exponent [expr {[lindex $left 1] + [lindex $right 1]}]
    set sign [expr {$mantissa < 0 ? "-" : ""}]
    set digits [expr {abs($mantissa)}]
    if {$exponent >= 0} {
        return $sign$digits[string repeat 0 $exponent]
    }
    set places [expr {-$exponent}]
    if {[string length $digits] <= $places} {
        set digits [string repeat 0 [expr {$places - [string length $digits] + 1}]]$digits
    }
    set whole [string range $digits 0 end-$places]
    set fraction [string trimright [string range $digits end-[expr {$places - 1}] end] 0]
    if {$fraction eq ""} {
        if {$whole == 0} {
            return 0
        }
        return $sign$whole
    }
    return $sign$whole.$fraction
}

# Collect edits that scale every table inside timing groups
proc scale_tables {path text statement scale inside_timing editsName} {
    upvar 1 $editsName edits
    set tables 0
    foreach child [dict get $statement children] {
        set kind [dict get $child kind]
        set name [dict get $child name]
        if {$kind eq "group"} {
            incr tables [scale_tables $path $text $child $scale \
                [expr {$inside_timing || $name eq "timing"}] edits]
            continue
        }
        if {!$inside_timing || $kind ne "complex" || $name ne "values"} {
            continue
        }
        foreach row [dict get $child arguments] range [dict get $child ranges] {
            set scaled {}
            foreach value [split [string trim $row \"] ,] {
                set product [decimal_multiply [string trim $value] $scale]
                if {$product eq {}} {
                    fail "$path:[line_of $text [lindex $range 0]]: unparsed table value '[string trim $value]'"
                }
                lappend scaled $product
            }
            lappend edits [list {*}$range "\"[join $scaled {, }]\""]
        }
        incr tables
    }
    return $tables
}

# Collect edits that drop the slew limit of address and mask pins
proc drop_pin_limits {text statement editsName} {
    upvar 1 $editsName edits
    set removed 0
    foreach child [dict get $statement children] {
        if {[dict get $child kind] ne "group"} {
            continue
        }
        set name [dict get $child name]
        set pin [lindex [dict get $child arguments] 0]
        if {$name in {bus pin} && [regexp {^(addr|wmask)[0-9]} $pin]} {
            foreach attribute [dict get $child children] {
                if {[dict get $attribute kind] eq "simple" && [dict get $attribute name] eq "max_transition"} {
                    set first [dict get $attribute start]
                    set last [dict get $attribute end]
                    # Take the whole line where the statement stands alone on it
                    set line_start [expr {[string last \n $text $first] + 1}]
                    set line_end [string first \n $text $last]
                    if {[string trim [string range $text $line_start [expr {$first - 1}]]] eq ""
                        && [string trim [string range $text [expr {$last + 1}] $line_end]] eq ""} {
                        set first $line_start
                        set last $line_end
                    }
                    lappend edits [list $first $last ""]
                    incr removed
                }
            }
        }
        incr removed [drop_pin_limits $text $child edits]
    }
    return $removed
}

proc apply_edits {text edits} {
    foreach edit [lsort -integer -decreasing -index 0 $edits] {
        lassign $edit first last replacement
        set text [string replace $text $first $last $replacement]
    }
    return $text
}

file mkdir $out_dir

foreach macro $macros {
    set kit_lib [file join $kit_dir lib ${macro}_${kit_corner}.lib]
    set kit_text [read_file $kit_lib]
    set library [parse_liberty $kit_lib $kit_text]
    set name_range [lindex [dict get $library ranges] 0]

    # Write the slow and fast views and their flow copies
    dict for {corner scale} $corner_scale {
        set edits {}
        set tables [scale_tables $kit_lib $kit_text $library $scale 0 edits]
        if {$tables == 0} {
            fail "$kit_lib: no timing tables found"
        }
        set view_name ${macro}_${corner}
        set view_edits [linsert $edits end [list {*}$name_range ${view_name}_lib]]
        write_file [file join $out_dir $view_name.lib] [apply_edits $kit_text $view_edits]
        puts "macro_views: $view_name.lib, $tables tables at ${scale}x"

        # The flow's repair stops on the 0.04 ns pin limit, which no cell meets.
        set flow_edits [linsert $edits end [list {*}$name_range ${view_name}_flow_lib]]
        set removed [drop_pin_limits $kit_text $library flow_edits]
        if {$removed == 0} {
            fail "$kit_lib: no max_transition on address or mask pins"
        }
        write_file [file join $out_dir ${view_name}_flow.lib] [apply_edits $kit_text $flow_edits]
        puts "macro_views: ${view_name}_flow.lib, $removed pin limits removed"
    }

    # Add a gate area to every input pin of the abstract
    set kit_lef [file join $kit_dir lef $macro.lef]
    set lef_lines {}
    set inputs 0
    foreach line [split [read_file $kit_lef] \n] {
        lappend lef_lines $line
        if {[regexp {^(\s*)DIRECTION\s+INPUT\s*;} $line -> indent]} {
            lappend lef_lines "$indent$antenna_line"
            incr inputs
        }
    }
    if {$inputs == 0} {
        fail "$kit_lef: no input pins"
    }
    write_file [file join $out_dir $macro.lef] [join $lef_lines \n]
    puts "macro_views: $macro.lef, $inputs input pins with a gate area"
}
