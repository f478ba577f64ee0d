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
