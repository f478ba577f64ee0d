# Unit netlist for the unit proofs

set top {}
set out_dir {}
set parameters {}
set files {}
foreach {option value} $argv {
    switch -- $option {
        -top { set top $value }
        -out { set out_dir $value }
        -parameter { lappend parameters -parameter $value }
        -file { lappend files $value }
        default { error "unit synthesis: unknown option '$option'" }
    }
}
if {$top eq {} || $out_dir eq {} || [llength $files] == 0} {
    error "unit synthesis: give -top, -out and at least one -file"
}

# Read the slow corner's cells
file mkdir $out_dir
set cell_lib [file join $env(PDK_ROOT) sky130A libs.ref sky130_fd_sc_hd lib sky130_fd_sc_hd__ss_100C_1v60.lib]
read_liberty $cell_lib

# Keep every register under its RTL name, as the full design does
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count 4

# Build the unit with its clock gates kept
read_rtl -top $top {*}$parameters {*}$files
link_design
set gates [get_cells -hierarchical -filter "ref_name == sky130_fd_sc_hd__sdlclkp_1"]
if {[llength $gates] > 0} {
    set_dont_touch $gates
}
synthesize -provable -stages [file join $out_dir stages]
write_hints [file join $out_dir hints]
write_netlist [file join $out_dir $top.v]
puts "unit synthesis: $top written to [file join $out_dir $top.v]"
