# Congestion estimate after placement

foreach name {RESULTS_DIR REPORTS_DIR PLATFORM_DIR FASTROUTE_TCL} {
    if {![info exists ::env($name)]} {
        puts "congestion: $name is not set"
        exit 1
    }
}

# Read the placed design
read_db [file join $::env(RESULTS_DIR) 3_place.odb]
source [file join $::env(PLATFORM_DIR) setRC.tcl]

# Route globally with the layers and adjustment of the routing stage
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -verbose \
    -congestion_report_file [file join $::env(REPORTS_DIR) 3_place_congestion.rpt]
