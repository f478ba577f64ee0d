# Before global placement, 100 MHz grade

# Put every signal pin where release 1.2 has it
# The grade takes release 1.2's abstract, so the pins follow the table of its
# final DEF rather than the pin placer, and the cells are placed against them.
# This runs ahead of global placement because the database of the pin
# placement step is written before its own closing hook runs.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set stream [open $::env(PIN_TABLE)]
set moved 0
while {[gets $stream line] >= 0} {
    if {[string match "#*" $line]} {
        continue
    }
    set fields [split $line \t]
    if {[lindex $fields 0] in {design units diearea name}} {
        continue
    }
    lassign $fields name net direction use port layer_name x1 y1 x2 y2 x y x_um y_um orientation status
    if {$use in {POWER GROUND}} {
        continue
    }
    if {$orientation ne "N" || $status ne "PLACED"} {
        error "pre_global_place: pin $name is $orientation $status in the table, not N PLACED"
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "pre_global_place: the design has no pin $name"
    }
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
        error "pre_global_place: no layer $layer_name for pin $name"
    }
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
    $bpin setPlacementStatus PLACED
    incr moved
}
close $stream

# Stop unless every signal pin was set
set signals 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signals
    }
}
if {$moved != $signals} {
    error "pre_global_place: $moved pins set from $::env(PIN_TABLE), the design has $signals"
}
puts "pre_global_place: $moved pins placed as in release 1.2"
