# Spare cells on bad inputs

foreach name {SPARES_DB SPARES_OUT SPARES_CASE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "spares_case: ERROR $name is not set"
        exit 2
    }
}
set_thread_count 4
read_db $::env(SPARES_DB)
source [file join [file dirname [info script]] spares.tcl]
file mkdir $::env(SPARES_OUT)

# Spoil the case's input
# The cases are fill cells left in place (fill), a legaliser that moves an
# existing cell (moved) and a spare left on top of an existing cell (overlap).
set case $::env(SPARES_CASE)
if {$case ne "fill"} {
    remove_fillers
}
rename detailed_placement spares_case_legalise
proc detailed_placement {args} {
    spares_case_legalise {*}$args
    set block [ord::get_db_block]
    set tie [$block findInst spare_c01_tie]
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} {
            continue
        }
        lassign [$inst getLocation] x y
        if {$::case eq "moved"} {
            set status [$inst getPlacementStatus]
            $inst setPlacementStatus PLACED
            $inst setLocation [expr {$x + 460}] $y
            $inst setPlacementStatus $status
            puts "spares_case: moved [$inst getName] by one site"
            return
        }
        if {$::case eq "overlap" && abs($y - [lindex [$tie getLocation] 1]) == 0} {
            $tie setLocation $x $y
            puts "spares_case: put spare_c01_tie on [$inst getName]"
            return
        }
    }
}

# The script must stop with an error
if {[catch {place_spare_cells [file join $::env(SPARES_OUT) spare_cells_$case.tsv]} message]} {
    puts "spares_case: $case refused: $message"
    exit 0
}
puts "spares_case: ERROR $case was not refused"
exit 1
