# Synthesis of spadebill

set top spadebill
set pfb_taps 4
set threads 4
set out_dir build/synth
set views_dir build/views
set sdc_file constraints/spadebill_flow.sdc
set design_file design.json

foreach {option value} $argv {
    switch -- $option {
        -pfb_taps { set pfb_taps $value }
        -threads { set threads $value }
        -out { set out_dir $value }
        -views { set views_dir $value }
        -sdc { set sdc_file $value }
        -design { set design_file $value }
        default { error "synth: unknown option '$option'" }
    }
}

proc say {message} {
    puts "synth: $message"
    flush stdout
}

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

proc json_strings {text key} {
    if {![regexp "\"$key\"\\s*:\\s*\\\[(\[^\\\]\]*)\\\]" $text -> body]} {
        return {}
    }
    set names {}
    foreach {quoted name} [regexp -all -inline {"([^"]*)"} $body] {
        lappend names $name
    }
    return $names
}

file mkdir $out_dir
set platform_dir [file join $env(FLOW_HOME) platforms sky130hd]
set cell_lib [file join $env(PDK_ROOT) sky130A libs.ref sky130_fd_sc_hd lib sky130_fd_sc_hd__ss_100C_1v60.lib]
set macros {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}

# Source list from the design description, else every RTL file with packages first
if {[file exists $design_file]} {
    set design_text [read_text $design_file]
    set rtl_files [json_strings $design_text files]
    set include_dirs [json_strings $design_text inc]
    if {[llength $rtl_files] == 0} {
        error "synth: no files listed in $design_file"
    }
    say "sources from $design_file"
} else {
    set packages [lsort [glob -nocomplain rtl/*_pkg.sv]]
    set others [lsort [glob -nocomplain rtl/*.sv]]
    set rtl_files [concat $packages [lmap file $others {expr {$file in $packages ? [continue] : $file}}]]
    set include_dirs {}
    say "no $design_file, sources from rtl/"
}
foreach file $rtl_files {
    if {![file exists $file]} {
        error "synth: missing source $file"
    }
}
say "[llength $rtl_files] sources, PFB_TAPS=$pfb_taps"

# Read the slow cells first, since they give the units, then the macros' slow flow views
set macro_libs [lmap macro $macros {file join $views_dir ${macro}_ss_100C_1v60_flow.lib}]
foreach file [concat [list $cell_lib] $macro_libs] {
    if {![file exists $file]} {
        error "synth: missing library $file"
    }
}
read_liberty $cell_lib
read_liberty {*}$macro_libs

# Wires from the process layers, not the library's wire load model
read_lef [file join $platform_dir lef sky130_fd_sc_hd.tlef]
read_lef [file join $platform_dir lef sky130_fd_sc_hd_merged.lef]

# Bar the cells that the platform bars
set platform_text [read_text [file join $platform_dir config.mk]]
if {![regexp {DONT_USE_CELLS\s*\+?=((?:[^\n]*\\\n)*[^\n]*)} $platform_text -> dont_use_text]} {
    error "synth: no DONT_USE_CELLS in the platform settings"
}
set dont_use [regexp -all -inline {sky130_fd_sc_hd__\S+} $dont_use_text]
say "[llength $dont_use] cells barred by the platform"

# Bar flip-flops with an enable or scan pin too. Scan insertion then swaps every
# register for a plain mux-D scan flop; the scan twin of an enable flop costs
# about twice the mux delay at the slow corner.
lappend dont_use sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__sdf*
set_dont_use $dont_use

# Tie cells and port buffers as the platform names them
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO} -per_port
set_port_buffer sky130_fd_sc_hd__buf_4

# Registers pair by name with the RTL's, none is dropped for being constant or
# equal, and none stores its complement, so that the RTL checks of sign-off and
# the equivalence proof can follow them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_core_n rst_cfg_n rst_rd_n}
set_thread_count $threads

# Delay lines and FIFOs are built from flip-flops on purpose
set_memory_limit 65536

set read_options [list -top $top -parameter PFB_TAPS=$pfb_taps]
foreach dir $include_dirs {
    lappend read_options -include $dir
}
read_rtl {*}$read_options {*}$rtl_files

# Record the sources for the equivalence reference
set source_list [list "-G PFB_TAPS=$pfb_taps"]
foreach dir $include_dirs {
    lappend source_list "-I $dir"
}
write_text [file join $out_dir sources.f] [join [concat $source_list $rtl_files] \n]\n

# Constraints, else the clocks alone
if {![file exists $sdc_file]} {
    set sdc_file [file join $out_dir clocks.sdc]
    write_text $sdc_file [join {
        "create_clock -name clk_core -period 11.111 \[get_ports clk_core\]"
        "create_clock -name clk_cfg -period 22.222 \[get_ports clk_cfg\]"
        "create_clock -name clk_rd -period 16.0 \[get_ports clk_rd\]"
        "create_clock -name scan_clk -period 40.0 \[get_ports scan_clk\]"
    } \n]\n
    say "no flow constraints, clocks only from $sdc_file"
}
say "constraints $sdc_file"
link_design
read_sdc -read_dir /opt/signoff $sdc_file

# Keep the kit cells that the RTL places: clock gates, clock muxes, lockup latches
set placed_cells {}
foreach cell [get_cells *] {
    set lib_cell [get_property $cell liberty_cell]
    if {[llength $lib_cell] > 0 && [string match sky130_fd_sc_hd__* [get_name $lib_cell]]} {
        lappend placed_cells $cell
    }
}
if {[llength $placed_cells] > 0} {
    set_dont_touch $placed_cells
}
say "[llength $placed_cells] kit cells placed by the RTL kept"

say "synthesizing with $threads threads"
synthesize -stages [file join $out_dir stages]

write_netlist [file join $out_dir $top.v]
report_results > [file join $out_dir results.txt]
report_cell_usage > [file join $out_dir cell_usage.txt]
report_checks -path_count 20 > [file join $out_dir paths.txt]
write_register_record [file join $out_dir registers.tsv]

# Count cells and standard-cell area
set total 0
set logic 0
set flops 0
set macro_count 0
set area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    if {$name in $macros} {
        incr macro_count
        set macro_area [expr {$macro_area + [get_property $cell area]}]
        continue
    }
    incr total
    set area [expr {$area + [get_property $cell area]}]
    if {![get_property $cell is_buffer] && $name ne "sky130_fd_sc_hd__conb_1"} {
        incr logic
    }
}
foreach cell [all_registers -cells -edge_triggered] {
    if {[get_property $cell ref_name] ni $macros} {
        incr flops
    }
}
set counts [list \
    "pfb_taps $pfb_taps" \
    "cells $total" \
    "cells_without_buffers_ties $logic" \
    "flip_flops $flops" \
    "standard_cell_area_um2 [format %.1f $area]" \
    "macros $macro_count" \
    "macro_area_um2 [format %.1f $macro_area]"]
write_text [file join $out_dir counts.txt] [join $counts \n]\n
foreach line $counts {
    say $line
}
