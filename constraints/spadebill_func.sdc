# Spadebill functional mode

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
create_clock -name clk_core -period $clk_core_period [get_ports clk_core]
create_clock -name clk_cfg -period $clk_cfg_period [get_ports clk_cfg]
create_clock -name clk_rd -period 16.0 [get_ports clk_rd]
set_clock_uncertainty -setup 0.33 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# clk_cfg alignment window
# The chip may place clk_cfg up to CLK_CFG_WINDOW_NS from clk_core at the pins,
# either way. The builds and sign-off configurations of the area-reduced
# derivative, the low-power revision and the six-macro derivative set it to
# 0.17 ns. The 90 MHz and 100 MHz grades leave it unset, at zero. A window above zero adds to the uncertainty of
# every path between the two clocks, in both directions, for setup and hold.
if {[info exists ::CLK_CFG_WINDOW_NS]} {
    set clk_cfg_window $::CLK_CFG_WINDOW_NS
} elseif {[info exists ::env(CLK_CFG_WINDOW_NS)]} {
    set clk_cfg_window $::env(CLK_CFG_WINDOW_NS)
} else {
    set clk_cfg_window 0.0
}
if {$clk_cfg_window > 0.0} {
    foreach {launch capture} {clk_core clk_cfg clk_cfg clk_core} {
        set_clock_uncertainty -setup [expr {0.33 + $clk_cfg_window}] -from [get_clocks $launch] -to [get_clocks $capture]
        set_clock_uncertainty -hold [expr {0.05 + $clk_cfg_window}] -from [get_clocks $launch] -to [get_clocks $capture]
    }
}

# Propagate once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Select the functional clocks at the clock muxes and keep every scan flop and
# clock gate out of scan, as the functional mode is defined
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# Sample port and strobe
set outside [at_mean_arrival clk_core]
set sample_inputs [get_ports {smp_valid smp_i[*] smp_q[*] integ_strobe}]
set_input_delay {*}$outside -max 4.4 $sample_inputs
set_input_delay {*}$outside -min 0.0 $sample_inputs

# Control port
set outside [at_mean_arrival clk_cfg]
set control_inputs [get_ports -filter "direction == input" axil_*]
set control_outputs [concat [get_ports -filter "direction == output" axil_*] [get_ports irq]]
set_input_delay {*}$outside -max 10.0 $control_inputs
set_input_delay {*}$outside -min 0.0 $control_inputs
set_output_delay {*}$outside -max 10.0 $control_outputs
set_output_delay {*}$outside -min 0.0 $control_outputs

# Readout port
set outside [at_mean_arrival clk_rd]
set readout_outputs [get_ports {rd_data[*] rd_last rd_abort rd_valid}]
set_input_delay {*}$outside -max 7.0 [get_ports rd_ready]
set_input_delay {*}$outside -min 0.0 [get_ports rd_ready]
set_output_delay {*}$outside -max 8.0 $readout_outputs
set_output_delay {*}$outside -min 0.0 $readout_outputs

# Reset pins
# The reset pins are asserted asynchronously and released through two-flop
# reset synchronizers, so they have no input delay. Bound each to one clk_core
# period, the shortest clock period here, and drop the removal check, since a
# release near a clock edge is what the synchronizers are there to absorb.
set reset_inputs [get_ports {rst_core_n rst_cfg_n rst_rd_n}]
set_max_delay $clk_core_period -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Readout FIFO crossings
# clk_core and clk_rd are asynchronous and meet only at the FIFO and its reset
# synchronizers. Pointers and resets pass two-flop synchronizers, and a storage
# word is read only after its write pointer has passed them. Bound every path
# between the two clocks to one clk_core period, clock latency aside, so that
# the bits of a Gray pointer land within one cycle of each other and a pointer
# never overtakes the word it announces. Drop the hold check.
set_max_delay $clk_core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_rd]
set_max_delay $clk_core_period -ignore_clock_latency -from [get_clocks clk_rd] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_rd]
set_false_path -hold -from [get_clocks clk_rd] -to [get_clocks clk_core]

# Scan ports
# scan_in and scan_out carry nothing while scan_en is low, but they still reach
# the first and last flop of each chain. Time them like the sample port beside
# them on the west edge, so that every path stays constrained.
set outside [at_mean_arrival clk_core]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 4.4 $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max 4.4 $scan_outputs
set_output_delay {*}$outside -min 0.0 $scan_outputs
