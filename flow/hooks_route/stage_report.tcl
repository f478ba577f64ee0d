# Stage summary

# Write setup and hold slack, areas and the hold buffers of a stage into
# REPORTS_DIR/STAGE_summary.rpt, and print it. Hold buffers are the cells that
# hold repair names hold*.
proc stage_report {stage} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cell_area 0.0
    set hold_area 0.0
    set hold_count 0
    set clock_area 0.0
    set clock_count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} {
            continue
        }
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set cell_area [expr {$cell_area + $area}]
        if {[string match hold* [$inst getName]]} {
            set hold_area [expr {$hold_area + $area}]
            incr hold_count
        }
        if {[regexp {^clk(buf|load)_|^clock_} [$inst getName]]} {
            set clock_area [expr {$clock_area + $area}]
            incr clock_count
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set fixed_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
            set fixed_area [expr {$fixed_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
    }

    set lines [list "Summary of stage $stage of $::env(DESIGN_NAME)"]
    foreach scene {slow fast} {
        lappend lines [format "%-36s %10.3f ns" "setup WNS at $scene" [sta::worst_slack -max -scene $scene]]
        lappend lines [format "%-36s %10.3f ns" "setup TNS at $scene" [sta::total_negative_slack -max -scene $scene]]
        lappend lines [format "%-36s %10.3f ns" "hold WNS at $scene" [sta::worst_slack -min -scene $scene]]
        lappend lines [format "%-36s %10.3f ns" "hold TNS at $scene" [sta::total_negative_slack -min -scene $scene]]
    }
    lappend lines [format "%-36s %10.1f um2" "standard cells, taps and fill out" $cell_area]
    lappend lines [format "%-36s %10d" "clock tree cells" $clock_count]
    lappend lines [format "%-36s %10.1f um2" "clock tree cell area" $clock_area]
    lappend lines [format "%-36s %10d" "hold buffers (hold*)" $hold_count]
    lappend lines [format "%-36s %10.1f um2" "hold buffer area" $hold_area]
    lappend lines [format "%-36s %10.2f %%" "hold buffers of standard-cell area" [expr {100.0 * $hold_area / $cell_area}]]
    lappend lines [format "%-36s %10.2f %%" "utilization, taps and macros in" \
        [expr {100.0 * ($cell_area + $fixed_area) / $core_area}]]

    set stream [open [file join $::env(REPORTS_DIR) ${stage}_summary.rpt] w]
    puts $stream [join $lines \n]
    close $stream
    puts [join $lines \n]
}
