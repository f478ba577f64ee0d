# Failing cases of the ECO's chain-link check (flow/eco/scan_eco.tcl)
#
# The check must pass on the final layout with the chain list that the round
# wrote, and refuse the layout when one element takes its scan data from the
# element two ahead of it, and the list when two elements trade places.

source [file join [file dirname [info script]] scan_eco.tcl]

proc need_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "scan_eco_case: $name is not set"
    }
    return $::env($name)
}

read_db [need_env SCAN_ECO_CASE_DB]
set chains [scan_eco_read [need_env SCAN_ECO_CASE_CHAINS]]

if {[catch {scan_eco_check $chains} message]} {
    error "scan_eco_case: FAIL, the layout as built was refused: $message"
}
puts "scan_eco_case: the layout as built passes"

# The list with two neighbours of chain 3 traded
set members [dict get $chains 3]
set index 100
while {[lindex $members $index 3] || [lindex $members [expr {$index + 1}] 3]} {
    incr index
}
set traded [lreplace $members $index [expr {$index + 1}] [lindex $members [expr {$index + 1}]] [lindex $members $index]]
set bad [dict replace $chains 3 $traded]
if {![catch {scan_eco_check $bad} message]} {
    error "scan_eco_case: FAIL, a list with [lindex $members $index 0] and its neighbour traded passed"
}
puts "scan_eco_case: traded list refused: $message"

# The layout with one element fed from the element two ahead of it
set block [ord::get_db_block]
set target [$block findInst [lindex $members [expr {$index + 2}] 0]]
set source [$block findInst [lindex $members $index 0]]
set scd [$target findITerm SCD]
$scd disconnect
$scd connect [[$source findITerm Q] getNet]
if {![catch {scan_eco_check $chains} message]} {
    error "scan_eco_case: FAIL, a layout with [$target getName] fed from [$source getName] passed"
}
puts "scan_eco_case: skipped link refused: $message"
puts "scan_eco_case: PASS, both bad inputs were refused"
