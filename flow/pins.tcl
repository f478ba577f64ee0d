# Pin regions by interface

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo $::env(MACRO_HALO_UM)

proc macro_box {block pattern} {
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            set box [$inst getBBox]
            return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
        }
    }
    error "pins: no macro matches $pattern"
}

proc has_macro {block pattern} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}

# Find the centre band between the macro rows
set band_bottom -1e9
foreach pattern {*u_f1*u_macro* *u_f3*u_macro* *u_ao0*u_macro* *u_ao1*u_macro*} {
    if {[has_macro $block $pattern]} {
        set band_bottom [expr {max($band_bottom, [lindex [macro_box $block $pattern] 3] + $halo)}]
    }
}
set band_top 1e9
foreach pattern {*u_f2*u_macro* *u_f4*u_macro* *u_ae0*u_macro* *u_ae1*u_macro*} {
    if {[has_macro $block $pattern]} {
        set band_top [expr {min($band_top, [lindex [macro_box $block $pattern] 1] - $halo)}]
    }
}
set band_middle [expr {($band_bottom + $band_top) / 2.0}]

# Find the control channel between F4 and AE0
# The six-macro derivative has no F4: its channel is CONTROL_CHANNEL_UM wide,
# west of AE0's halo.
set channel_ux [expr {[lindex [macro_box $block *u_ae0*u_macro*] 0] - $halo}]
if {[has_macro $block *u_f4*u_macro*]} {
    set channel_lx [expr {[lindex [macro_box $block *u_f4*u_macro*] 2] + $halo}]
} else {
    set channel_lx [expr {$channel_ux - $::env(CONTROL_CHANNEL_UM)}]
}

# Sort the ports by interface
set sides {
    west_sample {smp_* rst_core_n}
    west_scan   {scan_* test_mode}
    north       {axil_* irq integ_strobe clk_core clk_cfg rst_cfg_n}
    east        {rd_* clk_rd rst_rd_n}
}
set members [dict create]
set unplanned {}
foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getSigType] in {POWER GROUND}} {
        continue
    }
    set side ""
    dict for {candidate patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set side $candidate
                break
            }
        }
        if {$side ne ""} {
            break
        }
    }
    if {$side eq ""} {
        lappend unplanned $name
    } else {
        dict lappend members $side $name
    }
}
if {[llength $unplanned] > 0} {
    error "pins: ports with no planned edge: $unplanned"
}

# Constrain each interface to its stretch of edge
# The sample port takes the upper half of the centre band on the west edge and
# the scan port the lower half. The readout port spans the band on the east.
set regions [dict create \
    west_sample [format "left:%.2f-%.2f" $band_middle $band_top] \
    west_scan   [format "left:%.2f-%.2f" $band_bottom $band_middle] \
    north       [format "top:%.2f-%.2f" $channel_lx $channel_ux] \
    east        [format "right:%.2f-%.2f" $band_bottom $band_top]]
dict for {side names} $members {
    set_io_pin_constraint -pin_names $names -region [dict get $regions $side]
    puts "pins: [llength $names] ports on [dict get $regions $side]"
}
