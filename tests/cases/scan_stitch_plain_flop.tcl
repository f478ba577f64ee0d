# Stitching a placed design that holds one flip-flop without scan

foreach name {CASE_LEFS CASE_LIBS CASE_DEF CASE_CHAINS} {
    if {![info exists ::env($name)]} {
        puts "scan_stitch_plain_flop: $name is not set"
        exit 1
    }
}
foreach lib $::env(CASE_LIBS) {
    read_liberty $lib
}
foreach lef $::env(CASE_LEFS) {
    read_lef $lef
}
read_def $::env(CASE_DEF)
set block [ord::get_db_block]

# Add a plain flip-flop on the clock of the first scan flip-flop
set clock_net ""
foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {
        set clock_net [[$inst findITerm CLK] getNet]
        set location [$inst getLocation]
        break
    }
}
if {$clock_net eq ""} {
    puts "scan_stitch_plain_flop: no scan flip-flop in $::env(CASE_DEF)"
    exit 1
}
set plain [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__dfxtp_1] case_plain_flop]
[$plain findITerm CLK] connect $clock_net
$plain setLocation {*}$location
$plain setPlacementStatus PLACED
puts "scan_stitch_plain_flop: added case_plain_flop (sky130_fd_sc_hd__dfxtp_1) on [$clock_net getName]"

# The stitcher must stop and name the flip-flop
set ::env(SCAN_CHAINS_FILE) $::env(CASE_CHAINS)
set script [file join [file dirname [info script]] .. .. flow scan_stitch.tcl]
if {![catch {source $script} message]} {
    puts "scan_stitch_plain_flop: FAIL, the design was stitched"
    exit 1
}
puts "scan_stitch_plain_flop: the stitcher stopped: $message"
if {$message ne "scan_stitch: 1 flip-flops cannot be put in a chain"} {
    puts "scan_stitch_plain_flop: FAIL, not for the added flip-flop alone"
    exit 1
}
puts "scan_stitch_plain_flop: PASS, the stitcher refused the design"
