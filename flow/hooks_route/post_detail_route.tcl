# After detailed route

source [file join [file dirname [info script]] clock_procs.tcl]
set block [ord::get_db_block]

# Time the routed tree on extracted parasitics at the slow corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ROUTE_RCX_SLOW)
set spef [file join $::env(OBJECTS_DIR) 5_2_route_trim.spef]
write_spef $spef
read_spef $spef
set core_mean [mean_arrival clk_core]

# Resize the hang buffers of groups that routing moved off the mean
# Before routing, the gated read branches came out up to 0.15 ns late at the
# slow corner. Each buffer takes the size that lands its group nearest the
# mean, and only nets at a resized buffer are routed again.
set resized {}
set stream [open [file join $::env(OBJECTS_DIR) clock_hangs.txt]]
foreach job [split [string trim [read $stream]] \n] {
    lassign $job buffer_name pin_names
    set observed [lmap name $pin_names {get_pins $name}]
    set before [expr {[observed_arrival $observed] - $core_mean}]
    if {abs($before) <= 0.05} {
        continue
    }
    set buffer [$block findInst $buffer_name]
    set original [[$buffer getMaster] getName]
    unset_dont_touch $buffer_name
    set choice [list $original $before]
    foreach cell $::hang_cells {
        replace_cell $buffer_name $cell
        set offset [expr {[observed_arrival $observed] - $core_mean}]
        if {abs($offset) < abs([lindex $choice 1])} {
            set choice [list $cell $offset]
        }
    }
    replace_cell $buffer_name [lindex $choice 0]
    set_dont_touch $buffer_name
    puts [format "post_detail_route: %-20s %-28s %-28s offset %+.3f to %+.3f ns" $buffer_name \
        $original [lindex $choice 0] $before [lindex $choice 1]]
    if {[lindex $choice 0] ne $original} {
        lappend resized $buffer
    }
}
close $stream

# Route the nets at the resized buffers again
if {[llength $resized] > 0} {
    global_route -start_incremental
    detailed_placement
    foreach buffer $resized {
        foreach iterm [$buffer getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    global_route -end_incremental
    detailed_route {*}$::all_args
}

# Save the design as DEF
write_def [file join $::env(RESULTS_DIR) 5_2_route.def]
