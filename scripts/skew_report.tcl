# Skew schedule report

# Planned offsets from the mean clk_core arrival of the unscheduled
# flip-flops, in ns at ss and ff. Members are clock pins of the macros and
# registers found by instance name.
set schedule {
    F1w        {pins u_fft64.u_f1.u_macro/clk0}                                   0.0 0.0
    F2w        {pins u_fft64.u_f2.u_macro/clk0}                                   0.0 0.0
    F3w        {pins u_fft64.u_f3.u_macro/clk0}                                   0.0 0.0
    F4w        {pins u_fft64.u_f4.u_macro/clk0}                                   0.0 0.0
    F1r        {pins u_fft64.u_f1.u_macro/clk1 registers u_fft64.u_f1.*}          0.0 0.0
    F2r        {pins u_fft64.u_f2.u_macro/clk1 registers u_fft64.u_f2.*}          0.0 0.0
    F3r        {pins u_fft64.u_f3.u_macro/clk1 registers u_fft64.u_f3.*}          0.0 0.0
    F4r        {pins u_fft64.u_f4.u_macro/clk1 registers u_fft64.u_f4.*}          0.0 0.0
    AE0w       {pins u_accum.u_ae0.u_macro/clk0}                                  0.0 0.0
    AO0w       {pins u_accum.u_ao0.u_macro/clk0}                                  0.0 0.0
    AE1w       {pins u_accum.u_ae1.u_macro/clk0}                                  0.0 0.0
    AO1w       {pins u_accum.u_ao1.u_macro/clk0}                                  0.0 0.0
    AE0r       {pins u_accum.u_ae0.u_macro/clk1 registers u_accum.u_ae0.*}        0.0 0.0
    AO0r       {pins u_accum.u_ao0.u_macro/clk1 registers u_accum.u_ao0.*}        0.0 0.0
    AE1r       {pins u_accum.u_ae1.u_macro/clk1 registers u_accum.u_ae1.*}        0.0 0.0
    AO1r       {pins u_accum.u_ao1.u_macro/clk1 registers u_accum.u_ao1.*}        0.0 0.0
    loop_even  {registers u_accum.u_even.*}                                       0.0 0.0
    loop_odd   {registers u_accum.u_odd.*}                                        0.0 0.0
}
# The six-macro derivative has no F3 or F4 macro, so their groups go
if {[info exists ::env(SKEW_SIX_MACROS)] && $::env(SKEW_SIX_MACROS)} {
    set schedule [concat {*}[lmap {group members ss ff} $schedule {
        expr {$group in {F3w F4w F3r F4r} ? [list] : [list $group $members $ss $ff]}
    }]]
}
set offset_limit 0.15
set insertion_limit 3.5
set skew_limit 0.6
set hold_share_limit 8.0

set failures {}
proc fail {message} {
    global failures
    lappend failures $message
    puts "skew_report: FAIL $message"
}
proc stop {message} {
    puts "skew_report: ERROR $message"
    exit 2
}

# Check the inputs
foreach name {SKEW_CORNER SKEW_LIBS SKEW_SDC SKEW_PARASITICS SKEW_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
set corner $::env(SKEW_CORNER)
if {$corner ni {ss ff}} {
    stop "SKEW_CORNER is $corner, not ss or ff"
}
set inputs [concat $::env(SKEW_LIBS) [list $::env(SKEW_SDC)]]
if {[info exists ::env(SKEW_ODB)]} {
    lappend inputs $::env(SKEW_ODB)
} elseif {[info exists ::env(SKEW_DEF)] && [info exists ::env(SKEW_LEFS)]} {
    set inputs [concat $inputs $::env(SKEW_LEFS) [list $::env(SKEW_DEF)]]
} else {
    stop "neither SKEW_ODB nor SKEW_DEF with SKEW_LEFS is set"
}
lassign $::env(SKEW_PARASITICS) parasitics_kind parasitics_file
if {$parasitics_kind in {spef extract}} {
    lappend inputs $parasitics_file
} elseif {$parasitics_kind ni {placement global_routing}} {
    stop "SKEW_PARASITICS is '$::env(SKEW_PARASITICS)', not 'spef FILE', 'extract RULES', 'placement' or 'global_routing'"
}
foreach file $inputs {
    if {![file readable $file]} {
        stop "cannot read $file"
    }
}

# Load the design at one corner
puts "skew_report: reading the design at $corner"
foreach lib $::env(SKEW_LIBS) {
    read_liberty $lib
}
if {[info exists ::env(SKEW_ODB)]} {
    read_db $::env(SKEW_ODB)
} else {
    foreach lef $::env(SKEW_LEFS) {
        read_lef $lef
    }
    read_def $::env(SKEW_DEF)
}
set ::clock_tree_built 1
read_sdc $::env(SKEW_SDC)
set_propagated_clock [all_clocks]

switch $parasitics_kind {
    spef {
        puts "skew_report: reading parasitics from $parasitics_file"
        read_spef $parasitics_file
    }
    extract {
        puts "skew_report: extracting parasitics with $parasitics_file"
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $parasitics_file
        set spef [file rootname $::env(SKEW_REPORT)].spef
        write_spef $spef
        read_spef $spef
    }
    placement -
    global_routing {
        puts "skew_report: estimating parasitics from $parasitics_kind"
        if {![info exists ::env(PLATFORM_DIR)]} {
            stop "PLATFORM_DIR is not set for the estimate"
        }
        source [file join $::env(PLATFORM_DIR) setRC.tcl]
        estimate_parasitics -$parasitics_kind
    }
}

# Read the midway between early and late arrival of the rising clock
proc arrival {pin clock} {
    sta::with_output_to_variable text [list report_arrival -digits 4 $pin]
    if {[regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

# Sort the registers into groups
set block [ord::get_db_block]
set registers [dict create]
foreach clock {clk_core clk_cfg} {
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set inst [get_cells -of_objects $pin]
        if {[regexp {^sky130_sram_|lclkp} [get_property $inst ref_name]]} {
            continue
        }
        dict set registers [get_full_name $pin] [list $clock [get_full_name $inst] $pin]
    }
}
if {[dict size $registers] == 0} {
    stop "no registers of clk_core or clk_cfg have a clock pin"
}
set members [dict create]
set scheduled [dict create]
foreach {group spec ss ff} $schedule {
    dict set members $group {}
    foreach {kind pattern} $spec {
        if {$kind eq "pins"} {
            set pin [get_pins -quiet $pattern]
            if {[llength $pin] != 1} {
                stop "group $group: pin $pattern not found"
            }
            dict lappend members $group [list $pattern $pin]
        } else {
            set found 0
            dict for {pin entry} $registers {
                if {[lindex $entry 0] eq "clk_core" && [string match $pattern [lindex $entry 1]]} {
                    dict lappend members $group [list $pin [lindex $entry 2]]
                    dict set scheduled $pin $group
                    incr found
                }
            }
            if {$found == 0} {
                stop "group $group: no registers match $pattern"
            }
        }
    }
}

# Measure every register
puts "skew_report: timing [dict size $registers] register clock pins"
set times [dict create]
dict for {pin entry} $registers {
    set time [arrival [lindex $entry 2] [lindex $entry 0]]
    if {$time eq ""} {
        fail "$pin has no arrival of [lindex $entry 0]"
        continue
    }
    dict set times $pin $time
}
proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
set core_all {}
set core_free {}
set cfg {}
dict for {pin time} $times {
    if {[lindex [dict get $registers $pin] 0] eq "clk_cfg"} {
        lappend cfg $time
    } else {
        lappend core_all $time
        if {![dict exists $scheduled $pin]} {
            lappend core_free $time
        }
    }
}
if {[llength $core_free] == 0 || [llength $cfg] == 0} {
    stop "no unscheduled registers of clk_core or no registers of clk_cfg were timed"
}
set reference [mean $core_free]
set free [concat $core_free $cfg]

set lines {}
lappend lines "Skew schedule at $corner, parasitics: $::env(SKEW_PARASITICS)"
lappend lines "Arrivals are midway between the early and late clock arrival at each clock pin. A group"
lappend lines "passes when every member lies within the limit of its plan."
lappend lines [format "Reference: mean clk_core arrival of the unscheduled flip-flops %.3f ns" $reference]
lappend lines ""
lappend lines [format "%-10s %7s %9s %9s %9s %9s %6s  %s" Group Members Plan Mean Earliest Latest Limit Result]

# Compare each group with its plan
foreach {group spec ss ff} $schedule {
    set plan [expr {$corner eq "ss" ? $ss : $ff}]
    set offsets {}
    foreach member [dict get $members $group] {
        lassign $member pin object
        set time [arrival $object clk_core]
        if {$time eq ""} {
            fail "$group: $pin has no arrival of clk_core"
            continue
        }
        lappend offsets [expr {$time - $reference}]
    }
    if {[llength $offsets] == 0} {
        continue
    }
    set low [tcl::mathfunc::min {*}$offsets]
    set high [tcl::mathfunc::max {*}$offsets]
    set worst [expr {max(abs($low - $plan), abs($high - $plan))}]
    set result [expr {$worst <= $offset_limit ? "pass" : "FAIL"}]
    lappend lines [format "%-10s %7d %9.3f %9.3f %9.3f %9.3f %6.2f  %s" $group [llength $offsets] \
        $plan [mean $offsets] $low $high $offset_limit $result]
    if {$result ne "pass"} {
        fail [format "%s lands %.3f ns from its plan of %.3f ns" $group $worst $plan]
    }
}

# Classes of gated registers
# SKEW_GATED_CLASSES, set for the low-power revision, reports the registers
# behind its small clock gates as classes of their own: the words of its delay
# lines, their read registers, and the other registers behind a gate of 64
# registers or fewer that clocks no macro pin. They stay among the unscheduled
# flip-flops, so the skew limit holds them.
if {[info exists ::env(SKEW_GATED_CLASSES)] && $::env(SKEW_GATED_CLASSES)} {
    set class_of [dict create]
    foreach inst [$block getInsts] {
        if {![string match *lclkp* [[$inst getMaster] getName]] || [[$inst findITerm GCLK] getNet] eq "NULL"} {
            continue
        }
        set name [string map {\\ {}} [$inst getName]]
        if {[info exists ::env(SKEW_SIX_MACROS)] && $::env(SKEW_SIX_MACROS)
                && [string match u_fft64.u_f\[34\].g_word* $name]} {
            set class memory_words
        } elseif {[string match *.u_cg_word.* $name]} {
            set class words
        } elseif {[string match *.u_cg_read.* $name]} {
            set class read_words
        } else {
            set class gated
        }
        set found {}
        set macro_pins 0
        set pending [list [[$inst findITerm GCLK] getNet]]
        while {[llength $pending] > 0} {
            set pending [lassign $pending net]
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set load [$iterm getInst]
                set master [[$load getMaster] getName]
                if {[[$load getMaster] isBlock]} {
                    incr macro_pins
                } elseif {[regexp {^sky130_fd_sc_hd__(clk)?buf_[0-9]+$} $master]} {
                    # A buffer whose output drives nothing adds no register
                    set output [[$load findITerm X] getNet]
                    if {$output ne "NULL"} {
                        lappend pending $output
                    }
                } else {
                    lappend found [get_full_name [get_pins "[$load getName]/[[$iterm getMTerm] getName]"]]
                }
            }
        }
        if {$macro_pins > 0 || [llength $found] == 0 || [llength $found] > 64} {
            continue
        }
        foreach pin $found {
            dict set class_of $pin $class
        }
    }
    if {[dict size $class_of] == 0} {
        stop "SKEW_GATED_CLASSES is set and no small clock gate clocks a register"
    }
    lappend lines ""
    lappend lines "Classes of gated flip-flops, offsets from the reference, held by the skew limit below"
    lappend lines [format "%-10s %7s %9s %9s %9s %9s" Class Members Mean Earliest Latest Spread]
    set gated_classes {words read_words gated}
    if {[info exists ::env(SKEW_SIX_MACROS)] && $::env(SKEW_SIX_MACROS)} {
        set gated_classes {memory_words words read_words gated}
    }
    foreach class $gated_classes {
        set offsets {}
        dict for {pin member_class} $class_of {
            if {$member_class eq $class && [dict exists $times $pin]} {
                lappend offsets [expr {[dict get $times $pin] - $reference}]
            }
        }
        if {[llength $offsets] == 0} {
            stop "class $class has no timed register"
        }
        set low [tcl::mathfunc::min {*}$offsets]
        set high [tcl::mathfunc::max {*}$offsets]
        lappend lines [format "%-10s %7d %9.3f %9.3f %9.3f %9.3f" $class [llength $offsets] [mean $offsets] \
            $low $high [expr {$high - $low}]]
    }
}

# Insertion delay and skew
set insertion [tcl::mathfunc::max {*}$core_all]
set skew [expr {[tcl::mathfunc::max {*}$free] - [tcl::mathfunc::min {*}$free]}]
lappend lines ""
lappend lines [format "%-52s %9.3f ns (limit %.2f)" "clk_core insertion delay, latest register" $insertion $insertion_limit]
lappend lines [format "%-52s %9.3f ns" "clk_core insertion delay, mean of registers" [mean $core_all]]
lappend lines [format "%-52s %9.3f ns" "clk_cfg mean arrival from the reference" [expr {[mean $cfg] - $reference}]]
lappend lines [format "%-52s %9.3f ns (limit %.2f)" "skew among [llength $free] unscheduled flip-flops" $skew $skew_limit]
if {$insertion > $insertion_limit} {
    fail [format "clk_core insertion delay %.3f ns is over %.2f ns" $insertion $insertion_limit]
}
if {$skew > $skew_limit} {
    fail [format "skew %.3f ns among unscheduled flip-flops is over %.2f ns" $skew $skew_limit]
}

# Hold buffers by name against standard-cell area
# Hold repair names its buffers hold*. Fill, decap, tap and antenna cells are
# not standard-cell area here.
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [regexp {__(decap|fill|tap|diode)} [$master getName]]} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
    }
}
set share [expr {100.0 * $hold_area / $cell_area}]
lappend lines [format "%-52s %9.1f um2" "standard-cell area" $cell_area]
lappend lines [format "%-52s %9.1f um2" "hold buffers, $hold_count instances named hold*" $hold_area]
lappend lines [format "%-52s %9.2f %% (limit %.1f)" "hold buffers of standard-cell area" $share $hold_share_limit]
if {$share > $hold_share_limit} {
    fail [format "hold buffers take %.2f %% of standard-cell area" $share]
}

lappend lines ""
if {[llength $failures] == 0} {
    lappend lines "Result: PASS"
} else {
    lappend lines "Result: FAIL, [llength $failures] misses"
    foreach failure $failures {
        lappend lines "  $failure"
    }
}
set stream [open $::env(SKEW_REPORT) w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]
exit [expr {[llength $failures] == 0 ? 0 : 1}]
