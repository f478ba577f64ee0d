# Layout picture

foreach name {LAYOUT_LEFS LAYOUT_DEF LAYOUT_IMAGE} {
    if {![info exists ::env($name)]} {
        puts "picture: $name is not set"
        exit 1
    }
}
foreach file [concat $::env(LAYOUT_LEFS) [list $::env(LAYOUT_DEF)]] {
    if {![file exists $file]} {
        puts "picture: missing $file"
        exit 1
    }
}

# Read the design
foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Mark the spare clusters, if the design holds spare cells
# Each cluster's cells are highlighted and its name is written above them.
proc mark_spares {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set boxes [dict create]
    foreach inst [$block getInsts] {
        if {![regexp {^spare_([a-z0-9]+)_} [$inst getName] -> cluster]} {
            continue
        }
        gui::highlight_inst [$inst getName] 0
        set box [$inst getBBox]
        dict lappend boxes $cluster [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    dict for {cluster corners} $boxes {
        set xs {}
        set ys {}
        foreach {lx ly ux uy} $corners {
            lappend xs $lx $ux
            lappend ys $ly $uy
        }
        set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 / $dbu}]
        set y [expr {[tcl::mathfunc::max {*}$ys] / double($dbu) + 5.0}]
        gui::add_label $x $y $cluster "bottom center" yellow 12
    }
    if {[dict size $boxes] > 0} {
        gui::set_display_controls "Misc/Labels" visible true
        puts "picture: marked [dict size $boxes] spare clusters"
    }
}

# Draw cells, macros and placement blockages, then the power straps as well
# The display controls work only inside the window, which is opened off screen
# for these commands and closed again. Pin names are hidden because the label
# of every met5 supply pin lands on one line at the core centre.
proc draw_layout {image} {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/*" visible true
    gui::set_display_controls "Misc/Instances/Names" visible false
    gui::set_display_controls "Misc/Instances/Pins" visible false
    gui::set_display_controls "Blockages/*" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    mark_spares
    save_image -width 800 [file rootname $image]_small.png
    gui::set_display_controls "Heat Maps/Placement Density" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Layers/met1" visible false
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Shape Types/Pin Names" visible false
    save_image -width 2400 $image
}
gui::show "draw_layout $::env(LAYOUT_IMAGE)" false
puts "picture: wrote $::env(LAYOUT_IMAGE)"

# Put a text chunk into a PNG file, right after its header
proc add_png_text {path keyword text} {
    set input [open $path rb]
    set data [read $input]
    close $input
    if {[string range $data 1 3] ne "PNG" || [string range $data 12 15] ne "IHDR"} {
        puts "picture: $path is not a PNG file"
        exit 1
    }
    set body tEXt[encoding convertto iso8859-1 "$keyword\0$text"]
    set chunk [binary format I [expr {[string length $body] - 4}]]$body[binary format I [zlib crc32 $body]]
    set output [open $path wb]
    puts -nonewline $output [string range $data 0 32]$chunk[string range $data 33 end]
    close $output
}

# Name the layout and the generator in the small picture, where asked
if {[info exists ::env(LAYOUT_NOTE)]} {
    set small [file rootname $::env(LAYOUT_IMAGE)]_small.png
    add_png_text $small Description $::env(LAYOUT_NOTE)
    add_png_text $small Software $::env(LAYOUT_NOTE_BY)
    puts "picture: noted the layout and generator in $small"
}
