# After detailed placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_file [file join $::env(REPORTS_DIR) 3_place_summary.rpt]
set detail_file [file join $::env(REPORTS_DIR) 3_place_paths.rpt]

# Report setup by clock at the slow corner
# Slack and the negative sum come from the violating endpoints that
# report_checks lists for the clock that captures them.
set lines {}
file delete -force $detail_file
foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
    set listing [file join $::env(OBJECTS_DIR) endpoints_$clock.rpt]
    report_checks -path_delay max -scenes slow -to [get_clocks $clock] -format end \
        -group_path_count 100000 -endpoint_path_count 1 > $listing
    set worst ""
    set total 0.0
    set failing 0
    set stream [open $listing]
    foreach line [split [read $stream] \n] {
        if {[regexp {\s(-?[0-9.]+) \((VIOLATED|MET)\)\s*$} $line -> slack state]} {
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
            if {$state eq "VIOLATED"} {
                set total [expr {$total + $slack}]
                incr failing
            }
        }
    }
    close $stream
    if {$worst eq ""} {
        lappend lines [format "%-10s no timed endpoints" $clock]
    } else {
        lappend lines [format "%-10s wns %8.3f ns  tns %10.3f ns  failing endpoints %d" $clock $worst $total $failing]
    }
    report_checks -path_delay max -scenes slow -to [get_clocks $clock] -group_path_count 5 \
        -endpoint_path_count 1 -fields {slew cap fanout} >> $detail_file
}

# Sum the areas of cells, taps and macros
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getName] eq $::env(TAP_CELL_NAME)} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set stream [open $report_file w]
puts $stream "Placement of $::env(DESIGN_NAME), setup at the slow corner by capturing clock"
foreach line $lines {
    puts $stream $line
}
puts $stream [format "%-34s %12.1f um2" "standard cells without taps" $cell_area]
puts $stream [format "%-34s %12.1f um2" "taps" $tap_area]
puts $stream [format "%-34s %12.1f um2" "macros" $macro_area]
puts $stream [format "%-34s %12.2f %%" "utilization, taps included" \
    [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
close $stream

# Add the design-wide figures, hold with ideal clocks
report_worst_slack -max -digits 3 >> $report_file
report_tns -max -digits 3 >> $report_file
report_worst_slack -min -digits 3 >> $report_file
report_design_area >> $report_file

set stream [open $report_file]
puts [read $stream]
close $stream

# Save the design as DEF
write_def [file join $::env(RESULTS_DIR) 3_5_place_dp.def]
