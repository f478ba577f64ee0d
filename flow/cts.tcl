# Clock tree

set block [ord::get_db_block]

# Pad the tie cells for the legalisation after the tree
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Take the SRAM clock pins off their nets
# The tree builder would clock them early on a tree of their own. Each pin is
# hung on the register tree once that is built, and the list is kept for that.
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin {clk0 clk1} {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "cts: [$inst getName]/$pin is not connected"
        }
        lappend ::macro_clock_pins [list [$inst getName] $pin [$net getName]]
        $iterm disconnect
    }
}
puts "cts: [llength $::macro_clock_pins] SRAM clock pins held off the tree"
set stream [open [file join $::env(OBJECTS_DIR) macro_clock_pins.txt] w]
puts $stream [join $::macro_clock_pins \n]
close $stream

# Build the trees
# The list holds fast buffers and inverters: each stage costs about 0.3 ns at
# the slow corner, and clock buffers alone gave a tree of 4.4 ns. Leaves drive
# up to 32 registers within 300 um, about 340 leaves and one level fewer than
# 24-register clusters, which the spread registers left at 8 a leaf. Double
# spacing on the upper half of the tree cut its routed insertion delay by
# 0.03 ns.
set tree_cells {}
foreach cell {inv_4 inv_8 inv_16 clkinv_2 clkinv_4 clkinv_8 clkinv_16 buf_2 buf_4 buf_8 buf_12 buf_16} {
    lappend tree_cells sky130_fd_sc_hd__$cell
}
set ::env(CTS_ARGS) [list \
    -buf_list $tree_cells \
    -sink_clustering_enable \
    -sink_clustering_size 32 \
    -sink_clustering_max_diameter 300 \
    -balance_levels \
    -repair_clock_nets \
    -apply_ndr half]
if {[info exists ::env(CTS_TOOL_ARGS)]} {
    lappend ::env(CTS_ARGS) {*}$::env(CTS_TOOL_ARGS)
}
