# Measure the hang groups on the routed DEF, as sign-off reads it
#
# Run in a session of its own by the trim after detailed route. Timed on the
# database, the long gated branches came out up to 0.18 ns apart from the
# same layout read back from DEF and extracted afresh, which is what the skew
# report and sign-off see. This script reads the DEF at one corner, the slow
# one unless the trim asks for the fast one too, extracts it with that
# corner's rules, and writes, for each hang buffer,
# the offset of its group from the mean clk_core arrival at every buffer
# size, and the worst slew at its loads other than macro pins: one line
# "BUFFER CELL OFFSET SLEW" each.
#
# Inputs in the environment: TRIM_DEF, TRIM_LEFS, TRIM_LIBS, TRIM_SDC,
# TRIM_RULES, TRIM_JOBS (the hang list) and TRIM_OUT.

source [file join [file dirname [info script]] clock_procs.tcl]

foreach name {TRIM_DEF TRIM_LEFS TRIM_LIBS TRIM_SDC TRIM_RULES TRIM_JOBS TRIM_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "trim_view: ERROR $name is not set"
        exit 2
    }
}
foreach file [concat $::env(TRIM_LEFS) $::env(TRIM_LIBS) \
        [list $::env(TRIM_DEF) $::env(TRIM_SDC) $::env(TRIM_RULES) $::env(TRIM_JOBS)]] {
    if {![file readable $file]} {
        puts "trim_view: ERROR cannot read $file"
        exit 2
    }
}

foreach lib $::env(TRIM_LIBS) {
    read_liberty $lib
}
foreach lef $::env(TRIM_LEFS) {
    read_lef $lef
}
read_def $::env(TRIM_DEF)
set ::clock_tree_built 1
read_sdc $::env(TRIM_SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(TRIM_RULES)
set spef [file rootname $::env(TRIM_OUT)].spef
write_spef $spef
read_spef $spef

# One corner is loaded, so the arrivals need no scene
proc clock_arrival {pin {scene ""}} {
    sta::with_output_to_variable text [list report_arrival -digits 4 $pin]
    if {[regexp {\(clk_core \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    error "trim_view: no clk_core arrival at [get_full_name $pin]"
}

# Find the scheduled groups' registers by name
# The six-macro derivative has no F3 or F4 macro, and its flip-flop memories
# of those names are unscheduled (TRIM_READ_MACROS names F1 and F2 alone)
set scheduled_pattern {^u_fft64\.u_f[1-4]\.|^u_accum\.u_(ae0|ae1|ao0|ao1|even|odd)\.}
if {[info exists ::env(TRIM_READ_MACROS)] && $::env(TRIM_READ_MACROS) ne ""} {
    set scheduled_pattern "^u_fft64\\.u_([join $::env(TRIM_READ_MACROS) |])\\.|^u_accum\\.u_(ae0|ae1|ao0|ao1|even|odd)\\."
}

# The mean over the flip-flops outside the scheduled groups, as the skew
# report takes it
proc reference_mean {} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock clk_core -clock_pins -edge_triggered] {
        set cell [get_cells -of_objects $pin]
        if {[regexp {^sky130_sram_|lclkp} [get_property $cell ref_name]]} {
            continue
        }
        if {[regexp $::scheduled_pattern [get_full_name $cell]]} {
            continue
        }
        set total [expr {$total + [clock_arrival $pin]}]
        incr count
    }
    if {$count == 0} {
        error "trim_view: no unscheduled flip-flops of clk_core"
    }
    return [expr {$total / $count}]
}

# The worst rising slew at the buffer's loads other than macro pins, which
# sign-off holds to its clock slew limit
proc load_slew {buffer_name} {
    set worst 0.0
    foreach output [get_pins -of_objects [get_cells $buffer_name] -filter "direction == output"] {
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
            if {[regexp {^sky130_sram_} [get_property [get_cells -of_objects $load] ref_name]]} {
                continue
            }
            set worst [expr {max($worst, [get_property $load slew_max])}]
        }
    }
    return $worst
}

set reference [reference_mean]
set stream [open $::env(TRIM_JOBS)]
set jobs [split [string trim [read $stream]] \n]
close $stream
set out [open $::env(TRIM_OUT) w]
foreach job $jobs {
    lassign $job buffer_name pin_names
    set observed [lmap name $pin_names {get_pins $name}]
    set original [get_property [get_cells $buffer_name] ref_name]
    catch {unset_dont_touch $buffer_name}
    puts $out [format "%s current %.4f %.4f" $buffer_name [expr {[observed_arrival $observed] - $reference}] \
        [load_slew $buffer_name]]
    foreach cell [trim_cells $original] {
        replace_cell $buffer_name $cell
        puts $out [format "%s %s %.4f %.4f" $buffer_name $cell [expr {[observed_arrival $observed] - $reference}] \
            [load_slew $buffer_name]]
    }
    replace_cell $buffer_name $original
}
close $out
puts [format "trim_view: %d hang groups measured against a mean of %.3f ns" [llength $jobs] $reference]
