# Timing figures of the routed block

# Inputs from the environment
foreach name {FIGURES_MODE FIGURES_CORNER FIGURES_DEF FIGURES_LEFS FIGURES_LIBS FIGURES_SPEF FIGURES_SDC FIGURES_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "timing_figures: FAIL, $name is not set"
        exit 1
    }
}
set mode $::env(FIGURES_MODE)
set corner $::env(FIGURES_CORNER)
foreach file [concat $::env(FIGURES_DEF) $::env(FIGURES_LEFS) $::env(FIGURES_LIBS) $::env(FIGURES_SPEF) $::env(FIGURES_SDC)] {
    if {![file exists $file]} {
        puts "timing_figures: FAIL, $file is missing"
        exit 1
    }
}
puts "timing_figures: mode $mode, corner $corner"

# Read the routed block at one corner
foreach lef $::env(FIGURES_LEFS) {
    read_lef $lef
}
foreach lib $::env(FIGURES_LIBS) {
    read_liberty $lib
}
read_def $::env(FIGURES_DEF)
puts "timing_figures: parasitics $::env(FIGURES_SPEF)"
read_spef $::env(FIGURES_SPEF)
set ::clock_tree_built 1

# Read the constraints without the clk_cfg alignment window
# The crossings are measured with the plain uncertainty and held to the window
# afterwards, so the window is set to zero here. The constraints take this
# variable ahead of the environment, where the derivative's build sets it.
set ::CLK_CFG_WINDOW_NS 0
puts "timing_figures: clk_cfg alignment window 0 ns"
read_sdc $::env(FIGURES_SDC)

set out [open $::env(FIGURES_OUT) w]
puts $out "mode\tcorner\tfigure\tcheck\tslack_ns\tstartpoint\tendpoint"

# Write the worst path of one selection, or say that none is timed
proc worst {figure check args} {
    global out mode corner
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args]
    set best ""
    foreach path $paths {
        set slack [get_property $path slack]
        if {$best eq "" || $slack < [get_property $best slack]} {
            set best $path
        }
    }
    if {$best eq ""} {
        puts $out "$mode\t$corner\t$figure\t$check\tuntimed\t-\t-"
        puts [format "  %-28s %-5s untimed" $figure $check]
        return
    }
    set slack [get_property $best slack]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
        puts $out "$mode\t$corner\t$figure\t$check\tunconstrained\t-\t-"
        puts [format "  %-28s %-5s unconstrained" $figure $check]
        return
    }
    set start [get_full_name [get_property $best startpoint]]
    set end [get_full_name [get_property $best endpoint]]
    puts $out [format "%s\t%s\t%s\t%s\t%.3f\t%s\t%s" $mode $corner $figure $check $slack $start $end]
    puts [format "  %-28s %-5s %8.3f  %s -> %s" $figure $check $slack $start $end]
}

# Whole block
foreach check {setup hold} {
    worst block $check
}

# Each clock, by the clock that captures
foreach clock [get_clocks *] {
    set name [get_name $clock]
    foreach check {setup hold} {
        worst "clock $name" $check -to $clock
    }
}

# Crossings between clk_core and clk_cfg
if {[llength [get_clocks -quiet clk_cfg]] && [llength [get_clocks -quiet clk_core]]} {
    foreach check {setup hold} {
        worst "clk_core to clk_cfg" $check -from [get_clocks clk_core] -to [get_clocks clk_cfg]
        worst "clk_cfg to clk_core" $check -from [get_clocks clk_cfg] -to [get_clocks clk_core]
    }
}

# Interfaces
# scan_en and test_mode are held by case analysis in both modes, and a search
# from test_mode, which selects the clocks, does not end.
set interfaces [dict create \
    "sample and strobe in" {-from {smp_valid smp_i[*] smp_q[*] integ_strobe}} \
    "axi in" {-from {axil_awvalid axil_awaddr[*] axil_wvalid axil_wdata[*] axil_wstrb[*] axil_bready axil_arvalid axil_araddr[*] axil_rready}} \
    "axi and irq out" {-to {axil_awready axil_wready axil_bvalid axil_bresp[*] axil_arready axil_rvalid axil_rdata[*] axil_rresp[*] irq}} \
    "readout in" {-from {rd_ready}} \
    "readout out" {-to {rd_data[*] rd_last rd_abort rd_valid}} \
    "scan in" {-from {scan_in[*]}} \
    "scan out" {-to {scan_out[*]}} \
    "reset pins" {-from {rst_core_n rst_cfg_n rst_rd_n}}]
dict for {figure selection} $interfaces {
    lassign $selection direction patterns
    set ports {}
    foreach pattern $patterns {
        set found [get_ports -quiet $pattern]
        if {![llength $found]} {
            puts "timing_figures: FAIL, no port matches $pattern"
            exit 1
        }
        lappend ports {*}$found
    }
    foreach check {setup hold} {
        worst $figure $check $direction $ports
    }
}

# Flip-flops of the lost-count fix, which release 1.2 put on the scan chains,
# with the judging window's third count bit of the flush handshake's mend
# The tie cell that feeds a synchronizer's first stage can take that stage's
# name, so only flip-flops count.
set fix_cells {}
foreach pattern {u_dump.judge_count* u_dump.judging* u_dump.taken_seen* u_dump.u_sync_frame_taken.*
    u_rd_fifo.frame_taken_toggle* u_rd_fifo.u_reset_sync_rd_core.*} {
    set found {}
    foreach cell [get_cells -quiet $pattern] {
        if {[regexp {^sky130_fd_sc_hd__s?e?df} [get_property $cell ref_name]]} {
            lappend found $cell
        }
    }
    if {![llength $found]} {
        puts "timing_figures: FAIL, no flip-flop matches $pattern"
        exit 1
    }
    lappend fix_cells {*}$found
}
if {[llength $fix_cells] != 10} {
    puts "timing_figures: FAIL, [llength $fix_cells] lost-count flip-flops found, not 10"
    exit 1
}
foreach check {setup hold} {
    worst "lost-count flip-flops in" $check -to [get_pins -of_objects $fix_cells -filter "direction == input && name == D"]
    worst "lost-count flip-flops out" $check -from $fix_cells
}

close $out
puts "timing_figures: wrote $::env(FIGURES_OUT)"
