# Hand-off abstract read-back

foreach name {READBACK_KIT_LEFS READBACK_LEF READBACK_TABLE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "readback: ERROR $name is not set"
        exit 2
    }
}
proc stop {message} {
    puts "readback: ERROR $message"
    exit 2
}
foreach file [concat $::env(READBACK_KIT_LEFS) [list $::env(READBACK_LEF)]] {
    if {![file readable $file] || [file size $file] == 0} {
        stop "cannot read $file"
    }
}

# Read the kit's technology and cell abstracts, then the block's
foreach lef $::env(READBACK_KIT_LEFS) {
    puts "readback: layout reading $lef"
    if {[catch {read_lef $lef} message]} {
        stop "$lef does not load: $message"
    }
}
puts "readback: layout reading the block abstract $::env(READBACK_LEF)"
if {[catch {read_lef $::env(READBACK_LEF)} message]} {
    stop "$::env(READBACK_LEF) does not load: $message"
}
puts "readback: layout block abstract read"

# Find the block macro and its size
set master ""
foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
        if {[$candidate getName] eq "spadebill"} {
            set master $candidate
            set units [$lib getDbUnitsPerMicron]
        }
    }
}
if {$master eq ""} {
    stop "no macro spadebill in $::env(READBACK_LEF)"
}
set width [expr {double([$master getWidth]) / $units}]
set height [expr {double([$master getHeight]) / $units}]
puts "readback: layout macro spadebill, class [$master getType], size $width by $height um"

# List the pins, with the shapes that each one has
set table [open $::env(READBACK_TABLE) w]
puts $table "class [$master getType]"
puts $table "size $width $height"
foreach mterm [$master getMTerms] {
    set shapes 0
    foreach mpin [$mterm getMPins] {
        incr shapes [llength [$mpin getGeometry]]
    }
    puts $table "lef [$mterm getName] [string tolower [$mterm getIoType]] [string tolower [$mterm getSigType]] $shapes"
}
close $table
puts "readback: layout [llength [$master getMTerms]] pins listed"
