# Clock arrival and netlist helpers

# Buffers that hang SRAM clock pins and gates on the tree, slowest first
set ::hang_cells {}
foreach cell {clkbuf_1 buf_1 clkbuf_2 buf_2 clkdlybuf4s15_2 clkdlybuf4s18_2 clkbuf_4 buf_4 buf_6 clkbuf_8 buf_8 buf_12} {
    lappend ::hang_cells sky130_fd_sc_hd__$cell
}

# Inverters that a leaf of the tree may take in place of its own, slowest first
set ::leaf_inverters {}
foreach cell {clkinv_1 inv_1 clkinv_2 inv_2 clkinv_4 inv_4 inv_6 clkinv_8 inv_8 inv_12 clkinv_16 inv_16} {
    lappend ::leaf_inverters sky130_fd_sc_hd__$cell
}

# Sizes that the trim tries on a cell, inverters for an inverter
proc trim_cells {master} {
    if {[regexp {^sky130_fd_sc_hd__(clk)?inv_[0-9]+$} $master]} {
        return $::leaf_inverters
    }
    return $::hang_cells
}

# Midway between early and late arrival of the rising clock at a pin
proc clock_arrival {pin {scene slow}} {
    sta::with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
    if {[regexp {\(clk_core \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

proc observed_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [clock_arrival $pin]}]
    }
    return [expr {$total / [llength $pins]}]
}

proc mean_arrival {clock {scene slow}} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        if {[regexp {^sky130_sram_|lclkp} [get_property [get_cells -of_objects $pin] ref_name]]} {
            continue
        }
        sta::with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
        if {[regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
            set total [expr {$total + ($early + $late) / 2.0}]
            incr count
        }
    }
    if {$count == 0} {
        error "no registers of $clock have a clock arrival"
    }
    return [expr {$total / $count}]
}

proc location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc driver_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}
