# Congestion map of a placed design

foreach name {MAP_LEFS MAP_DEF MAP_IMAGE MAP_TABLE PLATFORM_DIR ROUTE_HOOKS} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        puts "congestion_map: FAIL, $name is not set"
        exit 1
    }
}
foreach file [concat $::env(MAP_LEFS) [list $::env(MAP_DEF)]] {
    if {![file readable $file]} {
        puts "congestion_map: FAIL, cannot read $file"
        exit 1
    }
}

# Read the design
foreach lef $::env(MAP_LEFS) {
    read_lef $lef
}
read_def $::env(MAP_DEF)
source [file join $::env(PLATFORM_DIR) setRC.tcl]

# Route globally with the routing stage's layers and adjustments
set ::env(MIN_ROUTING_LAYER) met1
set ::env(MAX_ROUTING_LAYER) met4
set ::env(MIN_CLK_ROUTING_LAYER) met3
source [file join $::env(ROUTE_HOOKS) pre_global_route.tcl]
global_route -allow_congestion

# Draw and dump the congestion heat map
proc draw_map {image table} {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Instances/Macro" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_heatmap Routing rebuild
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    save_image -width 1600 $image
    gui::dump_heatmap Routing $table
}
gui::show "draw_map $::env(MAP_IMAGE) $::env(MAP_TABLE)" false
if {![file exists $::env(MAP_TABLE)]} {
    puts "congestion_map: FAIL, no heat map table written"
    exit 1
}
puts "congestion_map: wrote $::env(MAP_IMAGE) and $::env(MAP_TABLE)"
