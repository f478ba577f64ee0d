# Spadebill scan shift mode

# Grade
# clk_core's period in ns: 11.111 in the 90 MHz grade, by default, and 10.0 in
# the 100 MHz grade, whose build and sign-off configuration set
# CLK_CORE_PERIOD_NS as a Tcl or an environment variable. clk_cfg is clk_core
# divided by two and edge-aligned, and every crossing and reset-pin bound below
# is one clk_core period.
if {[info exists ::CLK_CORE_PERIOD_NS]} {
    set clk_core_period $::CLK_CORE_PERIOD_NS
} elseif {[info exists ::env(CLK_CORE_PERIOD_NS)]} {
    set clk_core_period $::env(CLK_CORE_PERIOD_NS)
} else {
    set clk_core_period 11.111
}
set clk_cfg_period [expr {2 * $clk_core_period}]

# Clocks
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.33 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Propagate once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Select scan_clk at the clock muxes and make every scan flop and clock gate
# shift, as the shift mode is defined
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {rd_data[*] rd_last rd_abort rd_valid}]

# On-chip variation
# The macros are timed by their own slow and fast views (1.25 and 0.8 times
# typical), so they take the same 5% as the standard cells.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Slew limit
# Hold every pin to the kit's 1.5 ns standard-cell limit. This also covers the
# SRAM address and mask pins, whose own 0.04 ns limit no driver meets; OpenSTA
# takes a limit on the design or a port only, not on one pin.
set_max_transition 1.5 [current_design]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Every port but the resets on scan_clk
set outside [at_mean_arrival scan_clk]
set reset_inputs [get_ports {rst_core_n rst_cfg_n rst_rd_n}]
set inputs {}
foreach port [all_inputs -no_clocks] {
    if {$port ni $reset_inputs} {
        lappend inputs $port
    }
}
set_input_delay {*}$outside -max 10.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 10.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]

# Reset pins
# The reset pins stay asynchronous as in functional mode, and are held released
# while scan shifts. Keep the functional bound of one clk_core period and drop
# the removal check, which no shift cycle exercises.
set_max_delay $clk_core_period -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
