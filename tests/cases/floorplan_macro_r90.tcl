# Placed design with one macro turned by R90

foreach name {CASE_LEFS CASE_DEF CASE_OUTPUT} {
    if {![info exists ::env($name)]} {
        puts "floorplan_macro_r90: $name is not set"
        exit 1
    }
}
foreach lef $::env(CASE_LEFS) {
    read_lef $lef
}
read_def $::env(CASE_DEF)

# Turn AE0 about its lower left corner
set turned 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *u_ae0*u_macro* [$inst getName]]} {
        set location [$inst getLocation]
        $inst setPlacementStatus PLACED
        $inst setOrient R90
        $inst setLocation {*}$location
        $inst setPlacementStatus FIRM
        incr turned
    }
}
if {$turned != 1} {
    puts "floorplan_macro_r90: found $turned macros to turn, expected 1"
    exit 1
}

write_def $::env(CASE_OUTPUT)
puts "floorplan_macro_r90: wrote $::env(CASE_OUTPUT) with AE0 at R90"
