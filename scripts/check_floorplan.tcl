# Floorplan and scan check

set checks 0
set failures 0

proc verdict {passed text} {
    global checks failures
    incr checks
    if {$passed} {
        puts "check_floorplan: pass  $text"
    } else {
        puts "check_floorplan: FAIL  $text"
        incr failures
    }
}

proc give_up {text} {
    puts "check_floorplan: FAIL  $text"
    puts "check_floorplan: stopped, the check could not run"
    exit 1
}

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc box_microns {box} {
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Find the inputs
foreach name {CHECK_LEFS CHECK_LIBS CHECK_FLOORPLAN_DEF CHECK_PLACED_DEF CHECK_CONFIG} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        give_up "input $name is not set"
    }
}
foreach file [concat $::env(CHECK_LEFS) $::env(CHECK_LIBS) \
    [list $::env(CHECK_FLOORPLAN_DEF) $::env(CHECK_PLACED_DEF)] $::env(CHECK_CONFIG)] {
    if {![file readable $file]} {
        give_up "missing input $file"
    }
}

# Read the flow settings
# CHECK_CONFIG lists the settings files in the order the flow reads them, so a
# later file's setting replaces an earlier one's.
set settings [dict create]
foreach config $::env(CHECK_CONFIG) {
    set stream [open $config]
    foreach line [split [read $stream] \n] {
        if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[?:]?=\s*(.*?)\s*$} $line -> name value]} {
            dict set settings $name $value
        }
    }
    close $stream
}

# Outline targets: the requirements' 48 % at 1.6:1 for the released grades,
# unless the environment gives a derivative's own figures
proc target {name default} {
    if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
        if {![string is double -strict $::env($name)]} {
            give_up "$name is '$::env($name)', not a number"
        }
        return $::env($name)
    }
    return $default
}
set util_target [target CHECK_UTIL_PERCENT 48]
set util_tolerance [target CHECK_UTIL_TOLERANCE 1.0]
set aspect_target [target CHECK_ASPECT 1.6]
set aspect_tolerance [target CHECK_ASPECT_TOLERANCE 0.02]
set die_area_max [target CHECK_DIE_AREA_MAX 0]
foreach name {CORE_UTIL_PERCENT CORE_WIDTH_OVER_HEIGHT MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER} {
    if {![dict exists $settings $name]} {
        give_up "setting $name is missing from $::env(CHECK_CONFIG)"
    }
}
puts "check_floorplan: read the settings in $::env(CHECK_CONFIG)"

# Read the placed design
foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_def $::env(CHECK_PLACED_DEF)
set db [ord::get_db]
set block [ord::get_db_block]
puts "check_floorplan: read the placed design $::env(CHECK_PLACED_DEF)"

# Measure the floorplan
# The cells of the floorplan DEF, before taps and repair, and its rows, which
# are not yet cut round the macros, give utilization and core.
set site [[lindex [$block getRows] 0] getSite]
set site_height [microns [$site getHeight]]
set cell_area 0.0
set macro_area 0.0
set row_box {}
set def_units ""
set in_components 0
set stream [open $::env(CHECK_FLOORPLAN_DEF)]
while {[gets $stream line] >= 0} {
    if {[regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> def_units]} {
        continue
    }
    if {[regexp {^\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)} \
            $line -> x y columns rows step_x step_y]} {
        set ux [expr {$x + $columns * $step_x}]
        set uy [expr {$y + ($rows - 1) * $step_y}]
        if {$row_box eq ""} {
            set row_box [list $x $y $ux $uy]
        } else {
            lassign $row_box lx ly hx hy
            set row_box [list [expr {min($lx, $x)}] [expr {min($ly, $y)}] \
                [expr {max($hx, $ux)}] [expr {max($hy, $uy)}]]
        }
        continue
    }
    if {[regexp {^\s*COMPONENTS\s} $line]} {
        set in_components 1
        continue
    }
    if {[regexp {^\s*END\s+COMPONENTS} $line]} {
        set in_components 0
        continue
    }
    if {$in_components && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master_name]} {
        # The tie cells of the scan swap go once the chains are stitched
        if {[string match scan_tie_* $name]} {
            continue
        }
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            close $stream
            give_up "the floorplan DEF names $master_name, which no LEF holds"
        }
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
        }
    }
}
close $stream
if {$def_units eq "" || $row_box eq "" || $cell_area == 0.0} {
    give_up "the floorplan DEF has no units, rows or cells"
}
lassign $row_box lx ly ux uy
set core_width [expr {double($ux - $lx) / $def_units}]
set core_height [expr {double($uy - $ly) / $def_units + $site_height}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
verdict [expr {abs($utilization - $util_target) <= $util_tolerance}] [format \
    "utilization at the floorplan %.2f %% (cells %.0f um2, macros %.0f um2, core %.2f x %.2f um), target %g +- %g" \
    $utilization $cell_area $macro_area $core_width $core_height $util_target $util_tolerance]
set aspect [expr {$core_width / $core_height}]
verdict [expr {abs($aspect - $aspect_target) <= $aspect_tolerance}] \
    [format "core width over height %.3f, target %g +- %g" $aspect $aspect_target $aspect_tolerance]
verdict [expr {[dict get $settings CORE_UTIL_PERCENT] == $util_target
        && [dict get $settings CORE_WIDTH_OVER_HEIGHT] == $aspect_target}] \
    "settings CORE_UTIL_PERCENT [dict get $settings CORE_UTIL_PERCENT], CORE_WIDTH_OVER_HEIGHT [dict get $settings CORE_WIDTH_OVER_HEIGHT], targets $util_target and $aspect_target"
if {$die_area_max > 0} {
    set die [$block getDieArea]
    set die_area [expr {[microns [$die dx]] * [microns [$die dy]]}]
    verdict [expr {$die_area <= $die_area_max}] [format "die %.2f x %.2f um, %.0f um2, at most %.0f" \
        [microns [$die dx]] [microns [$die dy]] $die_area $die_area_max]
}

# Find the macros
set plan {
    F1  *u_fft64*u_f1*u_macro*  sky130_sram_2kbyte_1rw1r_32x512_8 south
    F3  *u_fft64*u_f3*u_macro*  sky130_sram_1kbyte_1rw1r_32x256_8 south
    AO0 *u_accum*u_ao0*u_macro* sky130_sram_2kbyte_1rw1r_32x512_8 south
    AO1 *u_accum*u_ao1*u_macro* sky130_sram_2kbyte_1rw1r_32x512_8 south
    F2  *u_fft64*u_f2*u_macro*  sky130_sram_1kbyte_1rw1r_32x256_8 north
    F4  *u_fft64*u_f4*u_macro*  sky130_sram_1kbyte_1rw1r_32x256_8 north
    AE0 *u_accum*u_ae0*u_macro* sky130_sram_2kbyte_1rw1r_32x512_8 north
    AE1 *u_accum*u_ae1*u_macro* sky130_sram_2kbyte_1rw1r_32x512_8 north
}
set rows {south {F1 F3 AO0 AO1} north {F2 F4 AE0 AE1}}
# The six-macro derivative has no F3 or F4. Its rows hold a memory slot
# between their first and second macros, and the control channel is the
# north slot's east end.
set six_macros [expr {[info exists ::env(CHECK_SIX_MACROS)] && $::env(CHECK_SIX_MACROS)}]
if {$six_macros} {
    set plan [concat {*}[lmap {label pattern master_name row} $plan {
        expr {$label in {F3 F4} ? [list] : [list $label $pattern $master_name $row]}
    }]]
    set rows {south {F1 AO0 AO1} north {F2 AE0 AE1}}
}
set planned_macros [expr {[llength $plan] / 4}]
set core [box_microns [$block getCoreArea]]
lassign $core core_lx core_ly core_ux core_uy
set macro_box [dict create]
set macro_inst [dict create]
set block_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr block_count
    }
}
verdict [expr {$block_count == $planned_macros}] "$block_count macros in the design, planned $planned_macros"
foreach {label pattern master_name row} $plan {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq $master_name
                && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        verdict 0 "$label: [llength $found] instances of $master_name match $pattern"
        continue
    }
    set inst [lindex $found 0]
    set box [box_microns [$inst getBBox]]
    dict set macro_box $label $box
    dict set macro_inst $label $inst
    lassign $box x0 y0 x1 y1
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    if {$row eq "north"} {
        set wanted R0
        set outer [expr {$core_uy - $y1}]
    } else {
        set wanted MX
        set outer [expr {$y0 - $core_ly}]
    }
    verdict [expr {$orient eq $wanted}] "$label [$inst getName] orientation $orient, planned $wanted"
    verdict [expr {$status in {FIRM LOCKED}}] "$label is fixed ($status)"
    verdict [expr {$outer >= 40 && $outer <= 90}] \
        [format "%s in the %s row, %.1f um from the core edge (outer channel about 60)" $label $row $outer]
}

# Check the order and channels of each row
foreach {row labels} $rows {
    if {[llength [dict keys $macro_box]] != $planned_macros} {
        verdict 0 "$row row: not every macro was found, so its channels are not checked"
        continue
    }
    set west [lindex [dict get $macro_box [lindex $labels 0]] 0]
    set east [lindex [dict get $macro_box [lindex $labels end]] 2]
    verdict [expr {$west - $core_lx >= 40 && $core_ux - $east >= 40}] \
        [format "%s row ends %.1f and %.1f um from the core edges, at least 40" $row \
            [expr {$west - $core_lx}] [expr {$core_ux - $east}]]
    for {set index 1} {$index < [llength $labels]} {incr index} {
        set left [lindex $labels [expr {$index - 1}]]
        set right [lindex $labels $index]
        set gap [expr {[lindex [dict get $macro_box $right] 0] - [lindex [dict get $macro_box $left] 2]}]
        if {$left eq "F4"} {
            verdict [expr {$gap >= 140}] [format "control channel F4 to AE0 %.1f um, about 150" $gap]
        } elseif {$six_macros && $index == 1} {
            verdict [expr {$gap >= 300}] [format "memory slot %s to %s %.1f um, at least 300" $left $right $gap]
        } else {
            verdict [expr {$gap >= 50}] [format "channel %s to %s %.1f um, about 60" $left $right $gap]
        }
    }
}

# Check that read data are captured beside the dout1 pins
# Each pin is followed through repeaters and at most two gates to the
# flip-flop that captures it, which must lie within 50 um of the pin.
proc capture_distance {net pin_x pin_y depth gates} {
    set worst ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || $depth > 6} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        if {[regexp {^sky130_fd_sc_hd__s?e?df} $master]} {
            if {[[$iterm getMTerm] getName] eq "D"} {
                lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
                set distance [expr {abs(($x0 + $x1) / 2 - $pin_x) + abs(($y0 + $y1) / 2 - $pin_y)}]
                if {$worst eq "" || $distance > $worst} {
                    set worst $distance
                }
            }
            continue
        }
        set next_gates [expr {[regexp {^sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv)_[0-9]+$} $master] ? $gates : $gates + 1}]
        if {$next_gates > 2} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                set found [capture_distance [$output getNet] $pin_x $pin_y [expr {$depth + 1}] $next_gates]
                if {$found ne "" && ($worst eq "" || $found > $worst)} {
                    set worst $found
                }
            }
        }
    }
    return $worst
}
dict for {label inst} $macro_inst {
    set missing 0
    set worst 0.0
    foreach iterm [$inst getITerms] {
        if {![string match dout1* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        set distance [capture_distance [$iterm getNet] [microns $x] [microns $y] 0 0]
        if {$distance eq ""} {
            incr missing
        } else {
            set worst [expr {max($worst, $distance)}]
        }
    }
    verdict [expr {$missing == 0 && $worst <= 50}] \
        [format "%s read data captured within %.1f um of dout1, at most 50 (%d pins without a capture flip-flop)" \
            $label $worst $missing]
}

# Keep cells out of macros and hard blockages
set keepouts {}
set soft_count 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        incr soft_count
    } else {
        lappend keepouts [box_microns [$blockage getBBox]]
    }
}
dict for {label box} $macro_box {
    lappend keepouts $box
}
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
    foreach keepout $keepouts {
        lassign $keepout k0 l0 k1 l1
        if {$x0 < $k1 && $x1 > $k0 && $y0 < $l1 && $y1 > $l0} {
            lappend intruders [$inst getName]
            break
        }
    }
}
verdict [expr {[llength $intruders] == 0}] \
    "no cell in [llength $keepouts] macros and hard blockages ([llength $intruders] found: [lrange $intruders 0 4]); $soft_count soft blockages not held"

# Check the pins by interface
set die [box_microns [$block getDieArea]]
lassign $die die_lx die_ly die_ux die_uy
set sides {
    west  {smp_* rst_core_n scan_* test_mode}
    north {axil_* irq integ_strobe clk_core clk_cfg rst_cfg_n}
    east  {rd_* clk_rd rst_rd_n}
}
set misplaced {}
set bad_layers {}
set sample_low 1e9
set scan_high -1e9
set outside_channel {}
if {[dict exists $macro_box F4] && [dict exists $macro_box AE0]} {
    set channel_lx [lindex [dict get $macro_box F4] 2]
    set channel_ux [lindex [dict get $macro_box AE0] 0]
} elseif {$six_macros && [dict exists $macro_box AE0]} {
    set channel_ux [lindex [dict get $macro_box AE0] 0]
    set channel_lx [expr {$channel_ux - [dict get $settings CONTROL_CHANNEL_UM] - 2 * [dict get $settings MACRO_HALO_UM]}]
} else {
    set channel_lx $die_lx
    set channel_ux $die_ux
}
set port_count 0
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} {
        continue
    }
    incr port_count
    set name [$port getName]
    set planned ""
    dict for {side patterns} $sides {
        foreach pattern $patterns {
            if {$planned eq "" && [string match $pattern $name]} {
                set planned $side
            }
        }
    }
    set pins [$port getBPins]
    if {[llength $pins] == 0} {
        lappend misplaced "$name (no pin)"
        continue
    }
    set shape [lindex [[lindex $pins 0] getBoxes] 0]
    lassign [box_microns $shape] x0 y0 x1 y1
    set layer [[$shape getTechLayer] getName]
    if {$layer ni {met2 met3}} {
        lappend bad_layers "$name ($layer)"
    }
    set side ""
    if {abs($x0 - $die_lx) < 0.01} {
        set side west
    } elseif {abs($x1 - $die_ux) < 0.01} {
        set side east
    } elseif {abs($y1 - $die_uy) < 0.01} {
        set side north
    } elseif {abs($y0 - $die_ly) < 0.01} {
        set side south
    }
    if {$side ne $planned} {
        lappend misplaced "$name ($side, planned [expr {$planned eq {} ? {none} : $planned}])"
    }
    if {$planned eq "north" && ($x0 < $channel_lx || $x1 > $channel_ux)} {
        lappend outside_channel $name
    }
    if {[string match smp_* $name]} {
        set sample_low [expr {min($sample_low, $y0)}]
    }
    if {[string match scan_* $name] || $name eq "test_mode"} {
        set scan_high [expr {max($scan_high, $y1)}]
    }
}
verdict [expr {$port_count > 0 && [llength $misplaced] == 0}] \
    "$port_count ports on their planned edges ([llength $misplaced] not: [lrange $misplaced 0 4])"
verdict [expr {[llength $outside_channel] == 0}] \
    "north ports inside the control channel ([llength $outside_channel] outside: [lrange $outside_channel 0 4])"
verdict [expr {$scan_high < $sample_low}] \
    [format "scan ports below the sample port on the west edge (scan top %.1f, sample bottom %.1f)" $scan_high $sample_low]
verdict [expr {[llength $bad_layers] == 0}] "signal pins on met2 or met3 ([lrange $bad_layers 0 4])"

# Check the scan flip-flops
# Repair grows buffer and inverter trees on scan_en, so the enable of a flop
# is traced back through them and must reach the port with even inversions.
proc repeater_output {inst} {
    set name [[$inst getMaster] getName]
    if {[regexp {^sky130_fd_sc_hd__(buf|clkbuf|dlygate[a-z0-9]*|dlymetal[a-z0-9]*)_[0-9]+$} $name]} {
        return X
    }
    if {[regexp {^sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_[0-9]+$} $name]} {
        return Y
    }
    return ""
}
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}
proc reaches_port {net port_name} {
    set inversions 0
    for {set step 0} {$step < 64} {incr step} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port_name} {
                return [expr {$inversions % 2 == 0}]
            }
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return 0
        }
        set output [repeater_output [$driver getInst]]
        if {$output eq ""} {
            return 0
        }
        if {$output eq "Y"} {
            incr inversions
        }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
    }
    return 0
}
proc reaches_scan_data {net depth} {
    if {$depth > 64} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            return 1
        }
        set inst [$iterm getInst]
        set output [repeater_output $inst]
        if {$output ne ""} {
            set next [[$inst findITerm $output] getNet]
            if {$next ne "NULL" && [reaches_scan_data $next [expr {$depth + 1}]]} {
                return 1
            }
        }
    }
    return 0
}

if {[$block findBTerm scan_en] eq "NULL"} {
    verdict 0 "port scan_en exists"
} else {
    set plain {}
    set enable_misses {}
    set tie_misses {}
    set flop_count 0
    set enable_cache [dict create]

    # Spare flip-flops stay off scan until a fix uses them
    set spares {}
    if {[info exists ::env(CHECK_SPARES)] && $::env(CHECK_SPARES) ne ""} {
        set stream [open $::env(CHECK_SPARES)]
        gets $stream
        while {[gets $stream line] >= 0} {
            lappend spares [lindex [split $line \t] 0]
        }
        close $stream
        verdict [expr {[llength $spares] > 0}] "spare list $::env(CHECK_SPARES) names [llength $spares] cells"
    }
    set spare_flops 0
    foreach register [all_registers -edge_triggered -cells] {
        set inst [sta::sta_to_db_inst $register]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        if {[$inst getName] in $spares} {
            incr spare_flops
            continue
        }
        incr flop_count
        set master_name [[$inst getMaster] getName]
        if {![regexp {^sky130_fd_sc_hd__s(e?df)} $master_name]} {
            lappend plain "[$inst getName] ($master_name)"
            continue
        }
        set enable [[$inst findITerm SCE] getNet]
        if {$enable eq "NULL"} {
            lappend enable_misses [$inst getName]
        } else {
            set key [$enable getName]
            if {![dict exists $enable_cache $key]} {
                dict set enable_cache $key [reaches_port $enable scan_en]
            }
            if {![dict get $enable_cache $key]} {
                lappend enable_misses [$inst getName]
            }
        }
        set data [[$inst findITerm SCD] getNet]
        set driver [expr {$data eq "NULL" ? "" : [driver_of $data]}]
        if {$driver eq "" || [[$driver getMTerm] getName] ne "LO"} {
            lappend tie_misses [$inst getName]
        }
    }
    if {[llength $spares] > 0} {
        puts "check_floorplan: note  $spare_flops spare flip-flops left out of the scan checks"
    }
    verdict [expr {$flop_count > 0 && [llength $plain] == 0}] \
        "$flop_count flip-flops, every one a scan flip-flop ([llength $plain] not: [lrange $plain 0 4])"
    verdict [expr {[llength $enable_misses] == 0}] \
        "SCE of every scan flip-flop on scan_en, through buffers and inverter pairs at most ([llength $enable_misses] not: [lrange $enable_misses 0 4])"

    # Count the chains that start at scan_in
    set chains 0
    foreach port [$block getBTerms] {
        if {[string match scan_in* [$port getName]] && [$port getNet] ne "NULL"
                && [reaches_scan_data [$port getNet] 0]} {
            incr chains
        }
    }
    verdict [expr {$chains == 0 || $chains == 8}] "$chains scan chains start at scan_in, 0 before stitching or 8"
    if {$chains == 0} {
        verdict [expr {[llength $tie_misses] == 0}] \
            "unstitched: SCD of every scan flip-flop tied low ([llength $tie_misses] not: [lrange $tie_misses 0 4])"
    } else {
        puts "check_floorplan: note  chain order, length and balance are not checked here"
    }
}

# Check the routing layers of the flow
set low [dict get $settings MIN_ROUTING_LAYER]
set high [dict get $settings MAX_ROUTING_LAYER]
set clock_low [dict get $settings MIN_CLK_ROUTING_LAYER]
verdict [expr {$low eq "met1" && $high eq "met4" && $clock_low in {met1 met2 met3 met4}}] \
    "signal routing layers $low to $high, clocks from $clock_low; planned met1 to met4"

puts "check_floorplan: $checks checks, $failures failed"
if {$failures > 0} {
    exit 1
}
