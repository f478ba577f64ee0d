# Worst setup path by class

# Classes as name, kind and patterns. The kinds select the paths: to the data
# pins of registers or macro pins, from macro pins, from input ports, between
# two clocks, or from one set of cells to another.
set classes {
    fft16_twiddle        to_cells  {u_fft16.u_twiddle.*}
    fft64_twiddle1       to_cells  {u_fft64.u_twiddle1.*}
    fft64_twiddle2       to_cells  {u_fft64.u_twiddle2.*}
    pfb_multipliers      to_cells  {u_pfb.product_*}
    squarers             to_cells  {u_power.*}
    doppler_multiplier   to_cells  {u_doppler.*}
    accumulate_loop_AE0  to_pins   {u_accum.u_ae0.u_macro/din0* u_accum.u_ae0.u_macro/addr0* u_accum.u_ae0.u_macro/csb0}
    accumulate_loop_AO0  to_pins   {u_accum.u_ao0.u_macro/din0* u_accum.u_ao0.u_macro/addr0* u_accum.u_ao0.u_macro/csb0}
    accumulate_loop_AE1  to_pins   {u_accum.u_ae1.u_macro/din0* u_accum.u_ae1.u_macro/addr0* u_accum.u_ae1.u_macro/csb0}
    accumulate_loop_AO1  to_pins   {u_accum.u_ao1.u_macro/din0* u_accum.u_ao1.u_macro/addr0* u_accum.u_ao1.u_macro/csb0}
    accumulate_registers to_cells  {u_accum.u_even.* u_accum.u_odd.*}
    delay_line_loop_F1   to_pins   {u_fft64.u_f1.u_macro/din0* u_fft64.u_f1.u_macro/addr0* u_fft64.u_f1.u_macro/csb0}
    delay_line_loop_F2   to_pins   {u_fft64.u_f2.u_macro/din0* u_fft64.u_f2.u_macro/addr0* u_fft64.u_f2.u_macro/csb0}
    delay_line_loop_F3   to_pins   {u_fft64.u_f3.u_macro/din0* u_fft64.u_f3.u_macro/addr0* u_fft64.u_f3.u_macro/csb0}
    delay_line_loop_F4   to_pins   {u_fft64.u_f4.u_macro/din0* u_fft64.u_f4.u_macro/addr0* u_fft64.u_f4.u_macro/csb0}
    fft64_butterflies    to_cells  {u_fft64.u_stage*}
    macro_reads          from_pins {*.u_macro/dout1*}
    macro_read_ports     to_pins   {*.u_macro/addr1* *.u_macro/csb1}
    cfg_to_core          clocks    {clk_cfg clk_core}
    core_to_cfg          clocks    {clk_core clk_cfg}
    sample_inputs        from_ports {smp_* integ_strobe}
    control_inputs       from_ports {axil_*}
    readout_inputs       from_ports {rd_ready}
    reset_pins           from_ports {rst_core_n rst_cfg_n rst_rd_n}
}

# Classes of the low-power revision, added when CLASSES_GRADE is lp. Its delay
# lines are words behind clock gates, written from a bus and read through a
# multiplexer into a read register a step ahead.
if {[info exists ::env(CLASSES_GRADE)] && $::env(CLASSES_GRADE) in {lp sixmacro}} {
    lappend classes \
        pfb_line_reads       to_cells  {u_pfb.g_line*.read_word*} \
        pfb_read_products    from_to   {u_pfb.g_line*.read_word* u_pfb.product_*} \
        ring_reads           to_cells  {u_fft16.u_delay*.read_data* u_fft64.u_delay*.read_data*} \
        word_writes          to_cells  {u_pfb.g_line*.g_word* u_fft16.u_delay*.g_word* u_fft64.u_delay*.g_word*} \
        word_gate_enables    to_pins   {*.u_cg_word.u_cell/GATE *.u_cg_read.u_cell/GATE} \
        register_gate_enables to_pins  {u_cfg_regs.u_cg_*.u_cell/GATE u_doppler.u_cg_*.u_cell/GATE}
}

# Classes of the six-macro derivative: F3 and F4 are flip-flop memories, so
# their macro loops go, and the memories' reads, word writes and write data
# buses, and buffer 0's accumulate loop by name, are classes of their own
if {[info exists ::env(CLASSES_GRADE)] && $::env(CLASSES_GRADE) eq "sixmacro"} {
    set classes [concat {*}[lmap {name kind patterns} $classes {
        expr {$name in {delay_line_loop_F3 delay_line_loop_F4} ? [list] : [list $name $kind $patterns]}
    }]]
    lappend classes \
        memory_reads          to_cells  {u_fft64.u_f3.read_data* u_fft64.u_f4.read_data*} \
        memory_read_addresses to_cells  {u_fft64.u_f3.read_word_address* u_fft64.u_f4.read_word_address*} \
        memory_word_writes    to_cells  {u_fft64.u_f3.g_word* u_fft64.u_f4.g_word*} \
        memory_write_gates    to_pins   {u_fft64.u_f3.g_word*.u_cg_word.u_cell/GATE u_fft64.u_f4.g_word*.u_cg_word.u_cell/GATE} \
        buffer0_accumulate_loop to_pins {u_accum.u_ae0.u_macro/din0* u_accum.u_ao0.u_macro/din0*}
}

proc stop {message} {
    puts "path_classes: ERROR $message"
    exit 2
}

# Check the inputs
foreach name {CLASSES_LIBS CLASSES_LEFS CLASSES_DEF CLASSES_SDC CLASSES_PARASITICS CLASSES_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
lassign $::env(CLASSES_PARASITICS) parasitics_kind parasitics_file
set inputs [concat $::env(CLASSES_LIBS) $::env(CLASSES_LEFS) [list $::env(CLASSES_DEF) $::env(CLASSES_SDC)]]
if {$parasitics_kind eq "spef"} {
    lappend inputs $parasitics_file
} elseif {$parasitics_kind ne "placement"} {
    stop "CLASSES_PARASITICS is '$::env(CLASSES_PARASITICS)', not 'placement' or 'spef FILE'"
}
foreach file $inputs {
    if {![file readable $file]} {
        stop "cannot read $file"
    }
}

# Load the design at the slow corner
puts "path_classes: reading $::env(CLASSES_DEF)"
foreach lib $::env(CLASSES_LIBS) {
    read_liberty $lib
}
foreach lef $::env(CLASSES_LEFS) {
    read_lef $lef
}
read_def $::env(CLASSES_DEF)
read_sdc $::env(CLASSES_SDC)
if {$parasitics_kind eq "spef"} {
    read_spef $parasitics_file
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}

# Find the worst path of each class
set rows {}
set worst_all 1e9
foreach {name kind patterns} $classes {
    set objects {}
    switch -- $kind {
        to_cells   { foreach pattern $patterns { set objects [concat $objects [get_cells -quiet $pattern]] } }
        to_pins    { foreach pattern $patterns { set objects [concat $objects [get_pins -quiet $pattern]] } }
        from_pins  { foreach pattern $patterns { set objects [concat $objects [get_pins -quiet $pattern]] } }
        from_ports { foreach pattern $patterns { set objects [concat $objects [get_ports -quiet $pattern]] } }
        clocks     { foreach pattern $patterns { set objects [concat $objects [get_clocks -quiet $pattern]] } }
        from_to    { set objects [list [get_cells -quiet [lindex $patterns 0]] [get_cells -quiet [lindex $patterns 1]]]
                     if {[llength [lindex $objects 0]] == 0 || [llength [lindex $objects 1]] == 0} { set objects {} } }
    }
    if {[llength $objects] == 0} {
        stop "class $name matches nothing"
    }
    switch -- $kind {
        to_cells - to_pins { set paths [find_timing_paths -to $objects -path_delay max -group_path_count 1 -sort_by_slack] }
        from_pins - from_ports { set paths [find_timing_paths -from $objects -path_delay max -group_path_count 1 -sort_by_slack] }
        clocks { set paths [find_timing_paths -from [lindex $objects 0] -to [lindex $objects 1] -path_delay max \
            -group_path_count 1 -sort_by_slack] }
        from_to { set paths [find_timing_paths -from [lindex $objects 0] -to [lindex $objects 1] -path_delay max \
            -group_path_count 1 -sort_by_slack] }
    }
    if {[llength $paths] == 0} {
        stop "class $name has no timed path"
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        stop "class $name has no finite slack"
    }
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    lappend rows [list $name [format %.3f $slack] $start $end]
    set worst_all [expr {min($worst_all, $slack)}]
    puts [format "path_classes: %-22s %8.3f  %s -> %s" $name $slack $start $end]
}

# Write the table
set stream [open $::env(CLASSES_OUT) w]
puts $stream "class\tsetup_slack_ns\tstartpoint\tendpoint"
foreach row $rows {
    puts $stream [join $row \t]
}
close $stream
puts [format "path_classes: wrote %d classes, worst %.3f ns, to %s" [llength $rows] $worst_all $::env(CLASSES_OUT)]
