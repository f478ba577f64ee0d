# Routed design with AE0's write clock delayed

foreach name {CASE_LIBS CASE_LEFS CASE_DEF CASE_OUTPUT} {
    if {![info exists ::env($name)]} {
        puts "skew_late_write_clock: $name is not set"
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

# Put two delay cells in front of AE0's port-0 clock pin, about 2 ns at ss
set pin [get_pins u_accum.u_ae0.u_macro/clk0]
if {[llength $pin] != 1} {
    puts "skew_late_write_clock: AE0's clk0 pin not found"
    exit 1
}
set iterm [[ord::get_db_block] findInst u_accum.u_ae0.u_macro]
lassign [[$iterm findITerm clk0] getAvgXY] found x y
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach step {1 2} {
    insert_buffer -load_pins $pin -buffer_cell sky130_fd_sc_hd__clkdlybuf4s50_1 \
        -location [list [expr {double($x) / $dbu - 10 * $step}] [expr {double($y) / $dbu - 20}]] \
        -buffer_name case_delay -net_name case_delay
}
write_def $::env(CASE_OUTPUT)
puts "skew_late_write_clock: wrote $::env(CASE_OUTPUT)"
